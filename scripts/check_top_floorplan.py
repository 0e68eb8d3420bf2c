#!/usr/bin/env python3
"""Hold the placed RXEQ top to its floorplan targets (in OpenROAD's Python).

    openroad -python -exit scripts/check_top_floorplan.py build/flow/rxeq/results/asap7/rxeq/base/3_place.odb
"""

import argparse
import csv
import re
import sys

import odb

LANES = 16
GRID_UM = 0.432
NORTH_MARGIN_UM = 2.0
MAX_CHANNEL_UM = 10.0
TOP_LAYER = "M7"
LANE_PORT = re.compile(r"(adc_data|dec_data|pi_code)\[")


PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")


def load(args):
    db = odb.dbDatabase.create()
    if args.odb:
        odb.read_db(db, args.odb)
    else:
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.def_file)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"check_top_floorplan: nothing read from {args.odb or args.def_file}")
    return db, chip.getBlock()


def pin_boxes(bterm):
    return [box for pin in bterm.getBPins() for box in pin.getBoxes()]


def layer_order(tech):
    return {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers()
            if layer.getType() == "ROUTING"}


def centre(low, high):
    return (low + high) // 2


def check_tiles(block, dbu, faults):
    die = block.getDieArea()
    grid = round(GRID_UM * dbu)
    tiles = []
    for lane in range(LANES):
        tile = block.findInst(f"u_tile_{lane}")
        if tile is None:
            faults.append(f"tiles: no instance u_tile_{lane}")
            continue
        if not tile.getMaster().isBlock():
            faults.append(f"tiles: u_tile_{lane} is not a hardened block")
        tiles.append(tile)
    if len(tiles) < LANES:
        return tiles

    orients = {tile.getOrient() for tile in tiles}
    if len(orients) > 1:
        faults.append(f"tiles: orientations differ ({', '.join(sorted(orients))})")
    top_edge = die.yMax() - round(NORTH_MARGIN_UM * dbu)
    for lane, tile in enumerate(tiles):
        box = tile.getBBox()
        if box.yMax() != top_edge:
            faults.append(f"tiles: u_tile_{lane} top at {box.yMax() / dbu:.3f} um, not {top_edge / dbu:.3f} um")
        if (box.xMin() - die.xMin()) % grid:
            faults.append(f"tiles: u_tile_{lane} at x {box.xMin() / dbu:.3f} um, off the {GRID_UM} um grid")
        if tile.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"tiles: u_tile_{lane} is {tile.getPlacementStatus()}, not fixed")

    # Channels: west to east, at most 10 um, with no cell in them
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    for lane in range(LANES - 1):
        west, east = tiles[lane].getBBox(), tiles[lane + 1].getBBox()
        width = east.xMin() - west.xMax()
        if width <= 0:
            faults.append(f"channels: u_tile_{lane + 1} is not east of u_tile_{lane}")
            continue
        if width > MAX_CHANNEL_UM * dbu:
            faults.append(f"channels: {width / dbu:.3f} um between lanes {lane} and {lane + 1}")
        bottom = min(west.yMin(), east.yMin())
        inside = [inst.getName() for inst in cells
                  if inst.getBBox().xMax() > west.xMax() and inst.getBBox().xMin() < east.xMin()
                  and inst.getBBox().yMax() > bottom]
        if inside:
            faults.append(f"channels: {len(inside)} cells between lanes {lane} and {lane + 1}, first {inside[0]}")
    return tiles


def check_north_pins(block, tiles, order_file, faults):
    die = block.getDieArea()
    previous_x = None
    count = 0
    with open(order_file) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        for row in rows:
            lane, tile_pin, top_pin = int(row["lane"]), row["tile_pin"], row["top_pin"]
            count += 1
            bterm = block.findBTerm(top_pin)
            if bterm is None:
                faults.append(f"north pins: no port {top_pin}")
                continue
            boxes = pin_boxes(bterm)
            if len(boxes) != 1:
                faults.append(f"north pins: {top_pin} has {len(boxes)} shapes")
                continue
            box = boxes[0]
            if box.getTechLayer().getName() != "M5":
                faults.append(f"north pins: {top_pin} on {box.getTechLayer().getName()}, not M5")
            if box.yMax() != die.yMax():
                faults.append(f"north pins: {top_pin} is not on the north edge")
            x = centre(box.xMin(), box.xMax())
            if previous_x is not None and x <= previous_x:
                faults.append(f"north pins: {top_pin} is out of pin-order file order")
            previous_x = x
            if lane >= len(tiles):
                continue
            tile = tiles[lane]
            mterm = tile.getMaster().findMTerm(tile_pin)
            if mterm is None:
                faults.append(f"north pins: rxeq_tile has no pin {tile_pin}")
                continue
            tile_box = mterm.getBBox()
            tile_x = tile.getLocation()[0] + centre(tile_box.xMin(), tile_box.xMax())
            if x != tile_x:
                faults.append(f"north pins: {top_pin} at x {x} dbu, its tile pin at {tile_x}")
    if count != LANES * 232:
        faults.append(f"north pins: the pin-order file lists {count} pins, not {LANES * 232}")


def band_buffer(net):
    """The one buffer on a lane port's net and nothing else, or None."""
    iterms = list(net.getITerms())
    if len(iterms) != 1 or len(list(net.getBTerms())) != 1:
        return None
    inst = iterms[0].getInst()
    return inst if inst.getMaster().getName().startswith("BUF") else None


def tile_side(buffer, port_pin):
    """The buffer's net on the side away from the port."""
    return buffer.findITerm("A" if port_pin == "Y" else "Y").getNet()


def meets_tile(net, tile, tile_pin):
    """Whether a net reaches the tile pin, directly or through buffers."""
    nets, seen = [net], set()
    while nets and len(seen) < 8:
        net = nets.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getName() == tile.getName() and iterm.getMTerm().getName() == tile_pin:
                return True
            if inst.getMaster().getName().startswith("BUF"):
                for other in inst.getITerms():
                    if other.getNet() is not None and other.getNet().getId() != net.getId() \
                            and other.getMTerm().getSigType() == "SIGNAL":
                        nets.append(other.getNet())
    return False


def check_band(block, tiles, order_file, dbu, faults):
    """Each lane port drives or is driven by one buffer in the north band, under its pin."""
    if len(tiles) < LANES:
        return
    band_bottom = max(tile.getBBox().yMax() for tile in tiles)
    placed = 0
    with open(order_file) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        for row in rows:
            lane, tile_pin, top_pin = int(row["lane"]), row["tile_pin"], row["top_pin"]
            bterm = block.findBTerm(top_pin)
            if bterm is None or bterm.getNet() is None:
                continue
            buffer = band_buffer(bterm.getNet())
            if buffer is None:
                faults.append(f"band: {top_pin} has no buffer of its own")
                continue
            port_pin = "A" if bterm.getIoType() == "INPUT" else "Y"
            if buffer.findITerm(port_pin).getNet().getId() != bterm.getNet().getId():
                faults.append(f"band: {top_pin} meets {buffer.getName()} on the wrong pin")
                continue
            box, pins = buffer.getBBox(), pin_boxes(bterm)
            pin_x = centre(pins[0].xMin(), pins[0].xMax()) if pins else None
            if box.yMin() < band_bottom:
                faults.append(f"band: {buffer.getName()} for {top_pin} is below the north band")
            elif pin_x is None or abs(centre(box.xMin(), box.xMax()) - pin_x) > dbu:
                faults.append(f"band: {buffer.getName()} is more than 1 um from the pin of {top_pin}")
            elif not meets_tile(tile_side(buffer, port_pin), tiles[lane], tile_pin):
                faults.append(f"band: {buffer.getName()} does not reach {tiles[lane].getName()}/{tile_pin}")
            else:
                placed += 1
    print(f"band: {placed} lane ports with a buffer under their pin")


def check_south_pins(block, dbu, faults):
    die = block.getDieArea()
    middle = centre(die.xMin(), die.xMax())
    quarter = (die.xMax() - die.xMin()) // 4
    for bterm in block.getBTerms():
        name = bterm.getName()
        if LANE_PORT.match(name) or bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = pin_boxes(bterm)
        if not boxes or any(box.yMin() != die.yMin() for box in boxes):
            faults.append(f"south pins: {name} is not on the south edge")
            continue
        x = centre(boxes[0].xMin(), boxes[0].xMax())
        if name == "clk_dsp" and abs(x - middle) > 10 * dbu:
            faults.append(f"south pins: clk_dsp at x {x / dbu:.3f} um, not in the middle")
        if name.startswith("scan_in") and x > die.xMin() + quarter:
            faults.append(f"south pins: {name} is not at the south-west")
        if name.startswith("scan_out") and x < die.xMax() - quarter:
            faults.append(f"south pins: {name} is not at the south-east")


def check_layers(block, config, faults):
    levels = layer_order(block.getTech())
    limit = levels[TOP_LAYER]
    if config:
        with open(config) as handle:
            found = re.search(r"^export MAX_ROUTING_LAYER\s*\??=\s*(\S+)", handle.read(), re.M)
        if not found:
            faults.append(f"layers: {config} sets no MAX_ROUTING_LAYER")
        elif levels.get(found[1], limit + 1) > limit:
            faults.append(f"layers: MAX_ROUTING_LAYER is {found[1]}, above {TOP_LAYER}")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for box in pin_boxes(bterm):
            if levels.get(box.getTechLayer().getName(), 0) > limit:
                faults.append(f"layers: pin {bterm.getName()} on {box.getTechLayer().getName()}")
    high = set()
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and levels.get(layer.getName(), 0) > limit:
                high.add(net.getName())
                break
    if high:
        faults.append(f"layers: {len(high)} signal nets routed above {TOP_LAYER}, first {sorted(high)[0]}")


def scan_step(net, chain):
    """The next scan element on a net, through repair and port buffers: (instance, output pin name), or None."""
    nets, seen = [net], set()
    while nets:
        net = nets.pop(0)
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if pin == "SI" and master.startswith("SDF"):
                return inst, "QN"
            if pin == f"scan_in[{chain}]" and inst.getMaster().isBlock():
                return inst, f"scan_out[{chain}]"
            if pin == "D" and inst.getName().startswith("scan_lockup"):
                return inst, "Q"
        if len(seen) > 16:
            break
        for iterm in net.getITerms():
            if iterm.getMTerm().getName() == "A" and iterm.getInst().getMaster().getName().startswith("BUF"):
                output = iterm.getInst().findITerm("Y").getNet()
                if output is not None:
                    nets.append(output)
    return None


def reaches(net, port):
    """Whether a net drives the port, directly or through buffers."""
    for _ in range(16):
        if port in list(net.getBTerms()):
            return True
        buffers = [iterm.getInst() for iterm in net.getITerms()
                   if iterm.getMTerm().getName() == "A" and iterm.getInst().getMaster().getName().startswith("BUF")]
        if len(buffers) != 1 or buffers[0].findITerm("Y").getNet() is None:
            return False
        net = buffers[0].findITerm("Y").getNet()
    return False


def check_chains(block, chains, faults):
    """Each chain runs from scan_in[i] through tiles 0 to 15 in order to scan_out[i]."""
    limit = len(block.getInsts())
    for chain in range(chains):
        start, end = block.findBTerm(f"scan_in[{chain}]"), block.findBTerm(f"scan_out[{chain}]")
        if start is None or end is None or start.getNet() is None:
            faults.append(f"chains: no scan_in[{chain}] or scan_out[{chain}] net")
            continue
        net, tiles, flops, steps = start.getNet(), [], 0, 0
        while net is not None and not reaches(net, end) and steps < limit:
            step = scan_step(net, chain)
            if step is None:
                break
            inst, output = step
            if inst.getMaster().isBlock():
                tiles.append(inst.getName())
            elif inst.getMaster().getName().startswith("SDF"):
                flops += 1
            net = inst.findITerm(output).getNet()
            steps += 1
        if net is None or not reaches(net, end):
            faults.append(f"chains: chain {chain} breaks after {steps} elements")
        elif tiles != [f"u_tile_{lane}" for lane in range(LANES)]:
            faults.append(f"chains: chain {chain} passes the tiles as {', '.join(tiles)}")
        else:
            print(f"chain {chain}: {flops} top flops, {LANES} tiles")


def check_strip(block, dbu):
    """Print the south strip's utilization: cells over the area of its rows."""
    tops = [inst.getBBox().yMin() for inst in block.getInsts() if inst.getMaster().isBlock()]
    limit = min(tops) if tops else block.getDieArea().yMax()
    rows = [row for row in block.getRows() if row.getBBox().yMax() <= limit]
    row_area = sum(row.getBBox().dx() * row.getBBox().dy() for row in rows)
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for inst in block.getInsts()
                    if not inst.getMaster().isBlock() and inst.getBBox().yMax() <= limit
                    and not inst.getMaster().getName().startswith(PHYSICAL_ONLY))
    if row_area:
        print(f"strip: {cell_area / dbu ** 2:.0f} um2 of cells in {row_area / dbu ** 2:.0f} um2 of rows, "
              f"{100.0 * cell_area / row_area:.1f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", nargs="?")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pin-order", default="flow/pin_order.csv")
    parser.add_argument("--config", default="flow/rxeq/config.mk")
    parser.add_argument("--chains", type=int, default=0, help="scan chains to trace, once stitched")
    args = parser.parse_args()
    if not args.odb and not args.def_file:
        parser.error("give a database or --def with --lef")

    db, block = load(args)
    dbu = block.getDbUnitsPerMicron()
    faults = []
    tiles = check_tiles(block, dbu, faults)
    check_north_pins(block, tiles, args.pin_order, faults)
    check_band(block, tiles, args.pin_order, dbu, faults)
    check_south_pins(block, dbu, faults)
    check_layers(block, args.config, faults)
    check_chains(block, args.chains, faults)
    check_strip(block, dbu)

    shown = {}
    for fault in faults:
        rule = fault.split(":")[0]
        shown[rule] = shown.get(rule, 0) + 1
        if shown[rule] <= 10:
            print(fault)
    for rule, count in shown.items():
        if count > 10:
            print(f"{rule}: {count - 10} more")
    print(f"TOP FLOORPLAN {'FAIL' if faults else 'PASS'}: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
