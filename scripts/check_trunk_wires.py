# Check that a routed top keeps the clk_dsp trunk's wires of another (python3 with odb,
# run as openroad -python)
#
# The trunk is traced in each database from the clk_dsp port through buffers
# to the sixteen tile clock pins, as the trunk ECO traces it. The two must
# have the same trunk nets, each with the same non-default rule and a wire of
# the same codes and values (paths, wire types, points, vias, patches,
# rules and pins, in order), and every supply net must have the same special
# wires, box for box, which holds the trunk's VSS shields. Anything else
# fails, as does a database that cannot be read or a trunk that is not found.
#
#   openroad -python -no_splash -exit scripts/check_trunk_wires.py REFERENCE.odb CHECKED.odb
#
# Bad case: RXEQ_BAD_CASE=1 moves one point of one trunk wire of the checked
# database by one track in memory before the comparison; the check must fail.
import collections
import os
import sys

import odb

CODE_NAMES = ["PATH", "JUNCTION", "SHORT", "VWIRE", "POINT", "POINT_EXT", "VIA",
              "TECH_VIA", "RECT", "ITERM", "BTERM", "RULE", "END_DECODE"]
CODES = {getattr(odb.dbWireDecoder, name): name for name in CODE_NAMES}


def fail(message):
    print(f"check_trunk_wires: FAIL, {message}", flush=True)
    sys.exit(1)


def is_buffer(master):
    if master.isBlock():
        return False
    directions = collections.Counter(
        term.getIoType() for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND"))
    return directions == collections.Counter({"INPUT": 1, "OUTPUT": 1})


def trunk(block, label):
    """Names of the nets from the clk_dsp port, through buffers only, that lead to a tile clock pin"""
    port = block.findBTerm("clk_dsp")
    if port is None or port.getNet() is None:
        fail(f"{label}: no clk_dsp port net")
    found = []
    pins = []
    seen = set()

    def reach(net):
        if net.getName() in seen:
            fail(f"{label}: net {net.getName()} is reached twice")
        seen.add(net.getName())
        leads = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().isBlock():
                if iterm.getMTerm().getName() == "clk_dsp":
                    pins.append(inst.getName())
                    leads = True
                continue
            if is_buffer(inst.getMaster()):
                outputs = [term for term in inst.getITerms() if term.isOutputSignal() and term.getNet()]
                if len(outputs) == 1 and reach(outputs[0].getNet()):
                    leads = True
        if leads:
            found.append(net.getName())
        return leads

    reach(port.getNet())
    if len(pins) != 16 or len(set(pins)) != 16:
        fail(f"{label}: the trunk reaches {len(pins)} tile clock pins, not 16")
    return sorted(found)


def decode(wire):
    """The wire's codes with their values, in order"""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    codes = []
    while True:
        code = CODES.get(decoder.next())
        if code is None:
            fail("unknown wire code")
        if code == "END_DECODE":
            return codes
        item = [code]
        if code in ("PATH", "JUNCTION", "SHORT", "VWIRE"):
            item += [decoder.getLayer().getName(), decoder.getWireType()]
            if code != "PATH":
                item.append(decoder.getJunctionValue())
        elif code == "POINT":
            item += [tuple(decoder.getPoint()), decoder.getJunctionId()]
        elif code == "POINT_EXT":
            item += [tuple(decoder.getPoint_ext()), decoder.getJunctionId()]
        elif code == "TECH_VIA":
            item += [decoder.getTechVia().getName(), decoder.getJunctionId()]
        elif code == "VIA":
            item += [decoder.getVia().getName(), decoder.getJunctionId()]
        elif code == "RECT":
            # The four offsets follow the code at the decoder's position
            at = decoder.getJunctionId()
            item += [tuple(wire.getData(at + offset) for offset in range(4))]
        elif code == "ITERM":
            iterm = decoder.getITerm()
            item += [iterm.getInst().getName(), iterm.getMTerm().getName()]
        elif code == "BTERM":
            item += [decoder.getBTerm().getName()]
        elif code == "RULE":
            item += [decoder.getRule().getNonDefaultRule().getName()]
        codes.append(tuple(item))


def supply_boxes(block):
    """Every special wire box of every supply net, with its wire type and shape type"""
    boxes = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        counter = collections.Counter()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    shape = ("via", via.getName())
                else:
                    shape = ("wire", box.getTechLayer().getName())
                counter[(swire.getWireType(), *shape, box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                         box.getWireShapeType())] += 1
        boxes[net.getName()] = counter
    return boxes


def load(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} could not be read")
    return db, db.getChip().getBlock()


def summary(block, names):
    nets = {}
    for name in names:
        net = block.findNet(name)
        wire = net.getWire()
        rule = net.getNonDefaultRule()
        nets[name] = (rule.getName() if rule else None, decode(wire) if wire else None)
    return nets


def move_one_point(block, name):
    """Bad case: the first point of the net's wire one track east, written in memory"""
    net = block.findNet(name)
    items = decode(net.getWire())
    layer = next(item[1] for item in items if item[0] == "PATH")
    pitch = block.getDb().getTech().findLayer(layer).getPitch()
    first = next(index for index, item in enumerate(items) if item[0] == "POINT")
    (x, y), junction = items[first][1], items[first][2]
    items[first] = ("POINT", (x + pitch, y), junction)
    return items


def main():
    if len(sys.argv) != 3:
        print("usage: check_trunk_wires.py REFERENCE.odb CHECKED.odb", file=sys.stderr)
        sys.exit(2)
    reference_path, checked_path = sys.argv[1:]
    _, reference = load(reference_path)
    _, checked = load(checked_path)
    names = trunk(reference, "reference")
    checked_names = trunk(checked, "checked")
    if checked_names != names:
        fail(f"the trunk nets differ: reference {' '.join(names)}; checked {' '.join(checked_names)}")
    before = summary(reference, names)
    after = summary(checked, names)
    if os.environ.get("RXEQ_BAD_CASE") == "1":
        rule, _ = after[names[0]]
        after[names[0]] = (rule, move_one_point(checked, names[0]))
        print(f"check_trunk_wires: bad case, the first point of {names[0]} one track east")
    differ = []
    codes = 0
    for name in names:
        rule_before, wire_before = before[name]
        rule_after, wire_after = after[name]
        if rule_before is None or wire_before is None:
            fail(f"reference trunk net {name} has no rule or no wire")
        codes += len(wire_before)
        if rule_after != rule_before:
            differ.append(f"{name} has rule {rule_after}, not {rule_before}")
        elif wire_after != wire_before:
            length_before = reference.findNet(name).getWire().getLength() / 1000
            length_after = (checked.findNet(name).getWire().getLength() / 1000
                            if wire_after is not None else 0.0)
            changed = sum(1 for a, b in zip(wire_before, wire_after or []) if a != b) + \
                abs(len(wire_before) - len(wire_after or []))
            differ.append(f"{name} ({changed} codes differ; {len(wire_before)} codes and {length_before:.1f} um, "
                          f"now {len(wire_after or [])} codes and {length_after:.1f} um)")
    supplies_before = supply_boxes(reference)
    supplies_after = supply_boxes(checked)
    boxes = sum(sum(counter.values()) for counter in supplies_before.values())
    if not boxes:
        fail("the reference has no supply wires")
    for net in sorted(set(supplies_before) | set(supplies_after)):
        a = supplies_before.get(net, collections.Counter())
        b = supplies_after.get(net, collections.Counter())
        if a != b:
            differ.append(f"supply net {net} ({sum((a - b).values())} boxes gone, {sum((b - a).values())} new)")
    print(f"check_trunk_wires: {len(names)} trunk nets, {codes} wire codes; "
          f"{boxes} supply boxes of {len(supplies_before)} supply nets; reference {reference_path}")
    if differ:
        for line in differ:
            print(f"check_trunk_wires: differs: {line}")
        fail(f"{len(differ)} trunk nets or supply nets differ from the reference")
    print("check_trunk_wires: PASS")


main()
