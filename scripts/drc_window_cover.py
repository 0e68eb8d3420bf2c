# How much of the clk_dsp trunk and its shields fell inside sign-off's DRC
# windows (a probe, not a check)
#
# Sign-off runs the deck on sampled windows of the top. This probe reads where
# each window lies and measures how much of the trunk's wires and of the VSS
# shields lies inside them, for each run folder given.
#
#   openroad -python -no_splash -exit scripts/drc_window_cover.py dump OUT.json
#       the trunk's wires in the ECO's database (RXEQ_ODB, default the
#       release 1.1 top), named by build/flow/rxeq/clk_eco/trunk_nets.json,
#       and the shields: the VSS shapes on M6 that are not in the released
#       top (RXEQ_BEFORE_ODB)
#   $PYTHON_EXE scripts/drc_window_cover.py cover OUT.json RUN...
#       for each sign-off run folder, its windows' boxes and the cover
#
# A window's GDS holds every shape that touches it, whole. Its box is taken as
# the bounding box of its cut shapes (V1 to V7), which are small; a window
# without a cut is counted apart and stops the probe.
import json
import os
import sys

CUTS = {21, 25, 35, 45, 55, 65, 75}  # V1 to V7 in the kit's GDS layer map
TRUNK_NETS = "build/flow/rxeq/clk_eco/trunk_nets.json"


def special_boxes(block, net_name, layer):
    boxes = set()
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == layer:
                boxes.add((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def dump(out):
    import odb

    def load(path):
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        return database.getChip().getBlock()

    block = load(os.environ.get("RXEQ_ODB", "build/flow/rxeq/results/asap7/rxeq/clk/6_final.odb"))
    before = load(os.environ.get("RXEQ_BEFORE_ODB", "build/flow/rxeq/results/asap7/rxeq/lkg/6_final.odb"))
    unit = block.getDbUnitsPerMicron()
    names = json.load(open(TRUNK_NETS))
    wires = []
    for name in names:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            sys.exit(f"drc_window_cover: no routed net {name}")
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if shape.shape.isVia():
                    continue
                s = shape.shape
                wires.append([name, s.getTechLayer().getName(), s.xMin() / unit, s.yMin() / unit,
                              s.xMax() / unit, s.yMax() / unit])
    # The shields are the VSS shapes on M6 that the ECO added
    added = special_boxes(block, "VSS", "M6") - special_boxes(before, "VSS", "M6")
    shields = [["VSS", "M6"] + [v / unit for v in box] for box in sorted(added)]
    json.dump({"wires": wires, "shields": shields}, open(out, "w"))
    print(f"drc_window_cover: {len(wires)} wire shapes of {len(names)} nets, {len(shields)} shield shapes, "
          f"{sum(length(s[2:]) for s in shields):.1f} um")


def window_box(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = None
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in CUTS:
            continue
        b = top.dbbox_per_layer(index)
        if b.empty():
            continue
        box = b if box is None else box + b
    return None if box is None else (box.left, box.bottom, box.right, box.top)


def inside(shape, box):
    """Length of a wire (or shield) shape's long axis inside a box, in um."""
    x0, y0, x1, y1 = shape
    if x1 - x0 >= y1 - y0:
        if y1 < box[1] or y0 > box[3]:
            return 0.0
        return max(0.0, min(x1, box[2]) - max(x0, box[0]))
    if x1 < box[0] or x0 > box[2]:
        return 0.0
    return max(0.0, min(y1, box[3]) - max(y0, box[1]))


def length(shape):
    return max(shape[2] - shape[0], shape[3] - shape[1])


def cover(shapes_json, runs):
    data = json.load(open(shapes_json))
    union_wire = {}
    union_shield = {}
    for run in runs:
        folder = os.path.join(run, "drc")
        windows = sorted(f for f in os.listdir(folder) if f.startswith("window") and f.endswith(".gds"))
        if not windows:
            sys.exit(f"drc_window_cover: no windows in {folder}")
        boxes = {}
        for name in windows:
            box = window_box(os.path.join(folder, name))
            if box is None:
                sys.exit(f"drc_window_cover: {folder}/{name} has no cut shape")
            boxes[name] = box
        touched = 0
        for box in boxes.values():
            if any(inside(w[2:], box) > 0 for w in data["wires"]):
                touched += 1
        wire_in = 0.0
        for i, w in enumerate(data["wires"]):
            got = max(inside(w[2:], b) for b in boxes.values())
            wire_in += got
            union_wire[i] = max(union_wire.get(i, 0.0), got)
        shield_in = 0.0
        for i, s in enumerate(data["shields"]):
            got = max(inside(s[2:], b) for b in boxes.values())
            shield_in += got
            union_shield[i] = max(union_shield.get(i, 0.0), got)
        wire_total = sum(length(w[2:]) for w in data["wires"])
        shield_total = sum(length(s[2:]) for s in data["shields"])
        print(f"{run}: {len(boxes)} windows, {touched} touch the trunk; trunk wire inside "
              f"{wire_in:.1f} of {wire_total:.1f} um, shields inside {shield_in:.1f} of {shield_total:.1f} um")
    print(f"all runs: trunk wire inside {sum(union_wire.values()):.1f} um, "
          f"shields inside {sum(union_shield.values()):.1f} um (a shape counted once, at its best window)")


if __name__ == "__main__":
    args = [a for a in sys.argv[1:]]
    if len(args) >= 2 and args[0] == "dump":
        dump(args[1])
    elif len(args) >= 3 and args[0] == "cover":
        cover(args[1], args[2:])
    else:
        sys.exit("usage: drc_window_cover.py dump OUT.json | cover OUT.json RUN...")
