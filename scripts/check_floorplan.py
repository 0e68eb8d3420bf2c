#!/usr/bin/env python3
"""Hold the placed lane tile and its flow settings to the floorplan and scan targets.

Run in OpenROAD's Python:
    openroad -python -exit scripts/check_floorplan.py --odb build/flow/rxeq_tile/results/asap7/rxeq_tile/base/3_place.odb
"""

import argparse
import csv
import os
import re
import sys

import odb

TILE_WIDTH_UM = 53.568
TILE_HEIGHT_UM = 155.52
ROW_PITCHES = 576
GRID_UM = 0.432
NORTH_PITCH_UM = 0.192
PIN_LAYER = "M5"
SUPPLY_LAYER = "M6"
TOP_LAYER = "M6"
CHAINS = 8
MAX_UTILIZATION_PCT = 58.0

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKS = ("settings", "outline", "utilization", "pins", "layers", "chains")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("ok    " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1

    def note(self, text):
        print("      " + text)


def on_grid(value_um, grid_um):
    return abs(value_um / grid_um - round(value_um / grid_um)) < 1e-6


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def routing_level(tech, name):
    layer = tech.findLayer(name)
    return layer.getRoutingLevel() if layer else None


def check_settings(report, tech, settings):
    top = settings.get("MAX_ROUTING_LAYER", "")
    report.check(top and routing_level(tech, top) is not None
                 and routing_level(tech, top) <= routing_level(tech, TOP_LAYER),
                 f"flow routes up to {top or 'an unset layer'} (at most {TOP_LAYER})")
    for name in ("DIE_AREA", "CORE_AREA"):
        values = [float(value) for value in settings.get(name, "").split()]
        report.check(len(values) == 4 and all(on_grid(x, GRID_UM) for x in values[0::2]),
                     f"{name} {values} has x on the {GRID_UM} um grid")
    report.check(settings.get("SCAN_CHAINS") == str(CHAINS),
                 f"flow stitches {settings.get('SCAN_CHAINS')} chains ({CHAINS})")


def check_outline(report, block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = die.dx() / dbu
    height = die.dy() / dbu
    report.check(abs(width - TILE_WIDTH_UM) < 1e-6 and abs(height - TILE_HEIGHT_UM) < 1e-6,
                 f"outline {width:.3f} x {height:.3f} um ({TILE_WIDTH_UM} x {TILE_HEIGHT_UM})")
    report.check(on_grid(die.xMin() / dbu, GRID_UM) and on_grid(width, GRID_UM),
                 f"outline x on the {GRID_UM} um grid")
    rows = block.getRows()
    if not rows:
        report.check(False, "core has rows")
        return
    row_height = rows[0].getSite().getHeight() / dbu
    report.check(abs(height - ROW_PITCHES * row_height) < 1e-6,
                 f"outline is {height / row_height:.2f} row pitches ({ROW_PITCHES})")
    core = block.getCoreArea()
    report.check(core.xMin() == die.xMin() and core.xMax() == die.xMax()
                 and len(rows) == ROW_PITCHES - 2
                 and core.yMin() - die.yMin() == rows[0].getSite().getHeight()
                 and die.yMax() - core.yMax() == rows[0].getSite().getHeight(),
                 f"core spans the width, {len(rows)} rows with one free row pitch at each edge")


def cell_area_um2(block):
    dbu = block.getDbUnitsPerMicron()
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if re.match(r"(FILLER|DECAP)", master.getName()):
            continue
        area += master.getWidth() * master.getHeight()
    return area / dbu / dbu


def check_utilization(report, block, final):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    cells = cell_area_um2(block)
    utilization = 100.0 * cells / core_area
    text = f"utilization {utilization:.1f}% ({cells:.0f} of {core_area:.0f} um2)"
    if final:
        report.check(utilization <= MAX_UTILIZATION_PCT, text + f", at most {MAX_UTILIZATION_PCT}%")
    else:
        report.note(text + f"; held to {MAX_UTILIZATION_PCT}% once routed")


def north_order(path):
    names = []
    with open(path) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        for row in rows:
            if row["lane"] == "0":
                names.append((int(row["index"]), row["tile_pin"]))
    return [name for _, name in sorted(names)]


def pin_box(term):
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    return boxes[0] if len(boxes) == 1 else None


def check_pins(report, block, pin_order):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    tech_m5 = block.getDataBase().getTech().findLayer(PIN_LAYER)
    grid = block.findTrackGrid(tech_m5)
    if grid is None or grid.getNumGridPatternsX() == 0:
        report.check(False, f"{PIN_LAYER} has a track grid")
        return
    track_origin, _, track_pitch = grid.getGridPatternX(0)

    north = north_order(pin_order)
    signal_terms = [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
    by_name = {term.getName(): term for term in signal_terms}

    # North edge, in file order on one pitch
    faults = []
    centres = []
    for name in north:
        term = by_name.get(name)
        box = pin_box(term) if term else None
        if box is None:
            faults.append(f"{name} has no single pin shape")
            continue
        if box.getTechLayer().getName() != PIN_LAYER or box.yMax() != die.yMax():
            faults.append(f"{name} is not on {PIN_LAYER} at the north edge")
        centre = (box.xMin() + box.xMax()) // 2
        if (centre - track_origin) % track_pitch:
            faults.append(f"{name} is off the {PIN_LAYER} tracks")
        centres.append((name, centre))
    pitch = round(NORTH_PITCH_UM * dbu)
    for (name_a, x_a), (name_b, x_b) in zip(centres, centres[1:]):
        if x_b - x_a != pitch:
            faults.append(f"{name_b} lies {(x_b - x_a) / dbu:+.3f} um from {name_a}, not {NORTH_PITCH_UM} east of it")
    report.check(not faults, f"{len(north)} north pins in pin-order file order, {NORTH_PITCH_UM} um apart on {PIN_LAYER}")
    for fault in faults[:10]:
        report.note(fault)
    if centres:
        offset = ((centres[0][1] + centres[-1][1]) / 2 - middle) / dbu
        report.check(abs(offset) <= track_pitch / dbu, f"north group centred ({offset:+.3f} um)")

    # South edge
    faults = []
    for term in signal_terms:
        if term.getName() in north:
            continue
        box = pin_box(term)
        if box is None or box.getTechLayer().getName() != PIN_LAYER or box.yMin() != die.yMin():
            faults.append(f"{term.getName()} is not on {PIN_LAYER} at the south edge")
    report.check(not faults, f"{len(signal_terms) - len(north)} other pins on {PIN_LAYER} at the south edge")
    for fault in faults[:10]:
        report.note(fault)
    clock = by_name.get("clk_dsp")
    box = pin_box(clock) if clock else None
    offset = ((box.xMin() + box.xMax()) / 2 - middle) / dbu if box else None
    report.check(offset is not None and abs(offset) <= track_pitch / dbu,
                 f"clk_dsp at the middle of the south edge ({offset if offset is None else f'{offset:+.3f} um'})")

    # Supply pins
    supply = [term for term in block.getBTerms() if term.getSigType() in ("POWER", "GROUND")]
    layers = {box.getTechLayer().getName() for term in supply for pin in term.getBPins() for box in pin.getBoxes()}
    report.check(supply and layers == {SUPPLY_LAYER}, f"supply pins on {sorted(layers)} ({SUPPLY_LAYER})")


def wire_layers(net):
    layers = set()
    wire = net.getWire()
    if wire is None:
        return layers
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
            layers.add(decoder.getLayer().getName())
    return layers


def check_layers(report, block):
    tech = block.getDataBase().getTech()
    top = routing_level(tech, TOP_LAYER)
    high = set()
    routed = 0
    for net in block.getNets():
        layers = wire_layers(net)
        routed += bool(layers)
        high |= {layer for layer in layers if routing_level(tech, layer) > top}
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getRoutingLevel() > top:
                    high.add(box.getTechLayer().getName())
    report.check(not high, f"no wire above {TOP_LAYER} ({routed} nets routed)" + (f", found {sorted(high)}" if high else ""))


def is_buffer(inst):
    return re.match(r"(BUF|HB)", inst.getMaster().getName()) is not None


def loads_through_buffers(net):
    """Input pins that the net reaches, seen through buffers."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst):
                output = next(term for term in inst.getITerms() if term.isOutputSignal())
                if output.getNet():
                    pending.append(output.getNet())
            else:
                found.append(iterm)
        found.extend(current.getBTerms())
    return found


def source_through_buffers(net):
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not is_buffer(drivers[0].getInst()):
            return drivers[0].getInst().getName() if drivers else None
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet()
    return None


def check_chains(report, block):
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFF", inst.getMaster().getName())]
    report.check(flops and not plain, f"{len(flops)} scan flops, {len(plain)} plain flops")

    lengths = []
    seen = set()
    for chain in range(CHAINS):
        term = block.findBTerm(f"scan_in[{chain}]")
        net = term.getNet() if term else None
        length = 0
        ending = None
        while net is not None:
            steps = [iterm for iterm in loads_through_buffers(net)
                     if not isinstance(iterm, odb.dbBTerm) and iterm.getMTerm().getName() in ("SI", "D")
                     and (iterm.getInst().getName() in flops and iterm.getMTerm().getName() == "SI"
                          or iterm.getInst().getMaster().getName().startswith("DLL"))]
            if len(steps) != 1:
                ending = f"{len(steps)} next stages"
                break
            inst = steps[0].getInst()
            if inst.getMaster().getName().startswith("DLL"):
                latch_out = next(iterm for iterm in inst.getITerms() if iterm.getMTerm().getName() == "Q")
                ports = [load.getName() for load in loads_through_buffers(latch_out.getNet())
                         if isinstance(load, odb.dbBTerm)]
                ending = f"lockup latch {inst.getName()} to {ports}"
                if ports != [f"scan_out[{chain}]"]:
                    ending = "bad " + ending
                break
            if inst.getName() in seen:
                ending = f"{inst.getName()} is in two chains"
                break
            seen.add(inst.getName())
            length += 1
            qn = next(iterm for iterm in inst.getITerms() if iterm.getMTerm().getName() == "QN")
            net = qn.getNet()
        good = ending is not None and ending.startswith("lockup latch")
        report.check(good, f"chain {chain}: {length} flops from scan_in[{chain}], ends on {ending}")
        lengths.append(length)

    report.check(seen == flops, f"chains hold {len(seen)} of {len(flops)} scan flops")
    report.check(max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)} (within one flop)")

    # Scan enable
    strays = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName() == "SE" and source_through_buffers(iterm.getNet()) != "scan_en":
                strays.append(inst.getName())
    report.check(not strays, f"every SE pin on scan_en ({len(strays)} elsewhere)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed or routed database")
    source.add_argument("--def", dest="def_file", help="DEF, read with --lef")
    parser.add_argument("--lef", action="append", default=[], help="LEF for --def, technology first")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow/rxeq_tile/config.mk"))
    parser.add_argument("--pin-order", default=os.path.join(ROOT, "flow/pin_order.csv"))
    parser.add_argument("--checks", default=",".join(CHECKS), help="comma list of " + ", ".join(CHECKS))
    parser.add_argument("--final", action="store_true", help="routed tile: hold utilization to its limit")
    args = parser.parse_args()

    checks = args.checks.split(",")
    unknown = set(checks) - set(CHECKS)
    if unknown:
        parser.error(f"unknown checks {sorted(unknown)}")

    db = odb.dbDatabase.create()
    if args.odb:
        if not os.path.exists(args.odb):
            sys.exit(f"FAIL  no database {args.odb}")
        odb.read_db(db, args.odb)
    else:
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.def_file)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        sys.exit("FAIL  no block in the input")

    report = Report()
    if "settings" in checks:
        check_settings(report, db.getTech(), read_config(args.config))
    if "outline" in checks:
        check_outline(report, block)
    if "utilization" in checks:
        check_utilization(report, block, args.final)
    if "pins" in checks:
        check_pins(report, block, args.pin_order)
    if "layers" in checks:
        check_layers(report, block)
    if "chains" in checks:
        check_chains(report, block)

    print(f"{'FAIL' if report.failures else 'PASS'}: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
