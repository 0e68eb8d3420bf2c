"""North band rail ties, a metal-only stage on the routed top.

    openroad -python -no_init flow/scripts/top_rail_ties.py IN.odb OUT.odb

Over each tile the lane pins stand on M5 right above the band's top row, so
the grid puts no via stack on the band's top VDD rail there: that rail is fed
only where an M7 strap clears the pins, once a tile pitch (63.5 um). The
flow's and the ECO's hold buffers in that row then drew the VDD drop to 4.6%
at sign-off. Every other band rail has a stack at each M7 strap (10.8 um).

This stage joins the top VDD rail to the VDD rail one row pair below with
short M3 straps and a VIA23 at each end, on M3 tracks that the routed signal
wires leave free, at least MIN_GAP apart. A track is free when no M3 shape of
another net comes within one track of the strap over its length plus a
margin, and no V2 cut lies near either via. The strap joins two rails of the
same net, so the netlist does not change. The stage fails if a tile gets
fewer than MIN_PER_TILE straps, or if the database already has straps.
"""
import sys

import odb

# All figures in database units (1 nm)
M3_HALF_WIDTH = 9          # the strap is a minimum-width M3 wire
M3_END = 14                # VIA23's M3 enclosure beyond the cut centre
CLEAR_X = 40               # clearance to other M3 shapes: the next track too
CLEAR_Y = 60               # clearance beyond the strap's ends (end of line)
CUT_CLEAR = 60             # clearance from each via to other V2 cuts
EDGE = 200                 # keep-off from the rails' ends
MIN_GAP = 500              # strap pitch at its densest
MIN_PER_TILE = 20


def overlaps(box, rects):
    x0, y0, x1, y1 = box
    for r in rects:
        if r[0] < x1 and r[2] > x0 and r[1] < y1 and r[3] > y0:
            return True
    return False


def via_layers(shape):
    via = shape.getTechVia()
    if via is None:
        via = shape.getBlockVia() if hasattr(shape, "getBlockVia") else shape.getVia()
    return via.getBottomLayer().getName(), via.getTopLayer().getName()


def main(source, target):
    db = odb.read_db(odb.dbDatabase.create(), source)
    if db is None:
        sys.exit("rail ties: cannot read %s" % source)
    block = db.getChip().getBlock()
    tech = db.getTech()
    m2, m3 = tech.findLayer("M2"), tech.findLayer("M3")
    via23 = tech.findVia("VIA23")
    vdd = block.findNet("VDD")
    if vdd is None or via23 is None:
        sys.exit("rail ties: no VDD net or no VIA23")

    tiles = sorted((i for i in block.getInsts() if i.getMaster().getName() == "rxeq_tile"),
                   key=lambda i: i.getBBox().xMin())
    if len(tiles) != 16:
        sys.exit("rail ties: %d tiles, not 16" % len(tiles))
    band_bottom = max(t.getBBox().yMax() for t in tiles)

    # The VDD rails on M2 over each tile, by height
    rails = {}
    for swire in vdd.getSWires():
        for box in swire.getWires():
            if box.isVia():
                if box.yMin() > band_bottom and via_layers(box)[0] == "M2" \
                        and via_layers(box)[1] == "M3" and box.getDY() < 100 \
                        and box.getDX() < 100:
                    sys.exit("rail ties: VDD already has single VIA23 cuts in the band")
                continue
            if box.getTechLayer() == m3 and box.yMin() > band_bottom:
                sys.exit("rail ties: VDD already has M3 straps in the band")
            if box.getTechLayer() == m2 and box.yMin() > band_bottom:
                rails.setdefault((box.xMin(), box.xMax()), []).append(
                    (box.yMin() + box.yMax()) // 2)

    window_bottom = band_bottom
    window_top = block.getDieArea().yMax()

    # Obstacles in the band: M3 shapes and V2 cuts of signal nets, of the
    # grid's stacks, and pins
    m3_rects, cut_rects = [], []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            piece = odb.dbWirePathShape()
            while paths.getNextShape(piece):
                shape = piece.shape
                rect = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                if rect[3] < window_bottom:
                    continue
                if shape.isVia():
                    bottom, top = via_layers(shape)
                    if "M3" in (bottom, top):
                        m3_rects.append(rect)
                    if (bottom, top) == ("M2", "M3"):
                        cut_rects.append(rect)
                elif shape.getTechLayer() == m3:
                    m3_rects.append(rect)
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if rect[3] < window_bottom:
                    continue
                if box.isVia():
                    bottom, top = via_layers(box)
                    if "M3" in (bottom, top):
                        m3_rects.append(rect)
                    if (bottom, top) == ("M2", "M3"):
                        cut_rects.append(rect)
                elif box.getTechLayer() == m3:
                    m3_rects.append(rect)
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() == m3 and box.yMax() >= window_bottom:
                    m3_rects.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    grid = block.findTrackGrid(m3)
    tracks = sorted(grid.getGridX())
    swire = odb.dbSWire_create(vdd, "ROUTED")
    total, fewest = 0, None
    for lane, tile in enumerate(tiles):
        box = tile.getBBox()
        spans = [s for s in rails if s[0] <= box.xMin() and s[1] >= box.xMax()]
        if len(spans) != 1 or len(rails[spans[0]]) < 2:
            sys.exit("rail ties: no pair of VDD rails over lane %d" % lane)
        left, right = spans[0]
        heights = sorted(rails[spans[0]])
        top, below = heights[-1], heights[-2]
        lane_m3 = [r for r in m3_rects if r[2] >= left - 100 and r[0] <= right + 100]
        lane_cuts = [r for r in cut_rects if r[2] >= left - 100 and r[0] <= right + 100]
        count, last = 0, None
        for x in tracks:
            if x < left + EDGE or x > right - EDGE:
                continue
            if last is not None and x - last < MIN_GAP:
                continue
            strap = (x - M3_HALF_WIDTH - CLEAR_X, below - M3_END - CLEAR_Y,
                     x + M3_HALF_WIDTH + CLEAR_X, top + M3_END + CLEAR_Y)
            if overlaps(strap, lane_m3):
                continue
            if any(overlaps((x - 9 - CUT_CLEAR, y - 9 - CUT_CLEAR, x + 9 + CUT_CLEAR,
                             y + 9 + CUT_CLEAR), lane_cuts) for y in (top, below)):
                continue
            odb.dbSBox_create(swire, m3, x - M3_HALF_WIDTH, below - M3_END,
                              x + M3_HALF_WIDTH, top + M3_END, "STRIPE")
            odb.dbSBox_create(swire, via23, x, below, "STRIPE")
            odb.dbSBox_create(swire, via23, x, top, "STRIPE")
            count += 1
            last = x
        print("rail ties: lane %2d, %3d straps from %.3f to %.3f um" %
              (lane, count, below / 1000.0, top / 1000.0))
        total += count
        fewest = count if fewest is None else min(fewest, count)
    print("rail ties: %d straps, fewest on a lane %d" % (total, fewest))
    if fewest < MIN_PER_TILE:
        sys.exit("rail ties: a lane has %d straps, fewer than %d" % (fewest, MIN_PER_TILE))
    odb.write_db(db, target)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: top_rail_ties.py IN.odb OUT.odb")
    main(sys.argv[1], sys.argv[2])
