#!/usr/bin/env python3
"""Read back the hand-off views of the top and the tile.

    python3 scripts/check_views.py                       every view in build/handoff
    python3 scripts/check_views.py --checks lef --lef tile=FILE
"""

import argparse
import csv
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LIBS = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
KIT_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
CHECKS = ("lef", "timing")
SUPPLIES = ("VDD", "VSS")

LEVELS = {
    "tile": {"cell": "rxeq_tile", "column": "tile_pin", "lanes": {"0"}, "clocks": ["clk_dsp"]},
    "top": {"cell": "rxeq", "column": "top_pin", "lanes": None, "clocks": ["clk_dsp", "clk_mgmt"]},
}

# Each view is read once: SS and FF with their SPEF and one mode each, TT for its Liberty
SESSIONS = [("SS", "SS", "func"), ("FF", "FF", "shift"), ("TT", None, None)]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("ok    " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1


def north_order(pin_order, level):
    with open(pin_order) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    lanes = LEVELS[level]["lanes"]
    rows = [row for row in rows if lanes is None or row["lane"] in lanes]
    rows.sort(key=lambda row: (int(row["lane"]), int(row["index"])))
    return [row[LEVELS[level]["column"]] for row in rows]


def read_lef(path, cell):
    """Size and pins of one macro: {name: (direction, use, layer, x, y)}, centre of the first shape."""
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(cell), re.escape(cell)), text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path} has no macro {cell}")
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, block = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", block)
        use = re.search(r"USE\s+(\w+)", block)
        layer = re.search(r"LAYER\s+(\S+)", block)
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", block)
        if not (layer and rect):
            pins[name] = (direction and direction.group(1), use and use.group(1), None, None, None)
            continue
        x1, y1, x2, y2 = (float(value) for value in rect.groups())
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL",
                      layer.group(1), (x1 + x2) / 2, (y1 + y2) / 2)
    return float(size.group(1)), float(size.group(2)), pins


def side(width, height, x, y):
    distances = {"N": height - y, "S": y, "W": x, "E": width - x}
    return min(distances, key=distances.get)


def netlist_ports(path, cell):
    """Port bits of a module, with their directions."""
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^module\s+%s\s*\((.*?)^endmodule" % re.escape(cell), text, re.S | re.M)
    if not module:
        raise ValueError(f"{path} has no module {cell}")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def check_lef(report, level, lef, pin_order, netlist):
    cell = LEVELS[level]["cell"]
    try:
        width, height, pins = read_lef(lef, cell)
    except (OSError, ValueError) as error:
        report.check(False, f"{level} LEF: {error}")
        return
    signals = {name: pin for name, pin in pins.items() if pin[1] not in ("POWER", "GROUND")}
    supplies = sorted(name for name, pin in pins.items() if pin[1] in ("POWER", "GROUND"))
    shapeless = sorted(name for name, pin in signals.items() if pin[2] is None)
    report.check(not shapeless, f"{level} LEF: every signal pin has a shape"
                 + (f" ({len(shapeless)} without, {shapeless[0]} first)" if shapeless else ""))

    expected = north_order(pin_order, level)
    placed = {name: side(width, height, pin[3], pin[4]) for name, pin in signals.items() if pin[2]}
    north = sorted((name for name, where in placed.items() if where == "N"), key=lambda name: signals[name][3])
    missing = [name for name in expected if name not in signals]
    report.check(not missing and north == expected,
                 f"{level} LEF: {len(expected)} north pins in pin-order file order, west to east"
                 + (f" ({len(missing)} missing, {missing[0]} first)" if missing else "")
                 + (f" (found {len(north)}, first difference at {first_difference(north, expected)})"
                    if not missing and north != expected else ""))
    elsewhere = sorted(name for name, where in placed.items() if where not in ("N", "S"))
    report.check(not elsewhere, f"{level} LEF: every other signal pin on the south edge"
                 + (f" ({len(elsewhere)} on the east or west, {elsewhere[0]} first)" if elsewhere else ""))
    report.check(bool(supplies), f"{level} LEF: supply pins {', '.join(supplies) or 'missing'}")

    if netlist is None:
        return
    try:
        ports = netlist_ports(netlist, cell)
    except (OSError, ValueError) as error:
        report.check(False, f"{level} netlist: {error}")
        return
    report.check(set(ports) == set(signals),
                 f"{level} LEF: {len(signals)} signal pins, netlist {len(ports)} ports"
                 + describe_difference(set(signals), set(ports)))


def first_difference(found, expected):
    for index, (one, other) in enumerate(zip(found, expected)):
        if one != other:
            return f"position {index}: {one} where the file has {other}"
    return f"position {min(len(found), len(expected))}"


def describe_difference(found, expected):
    extra, missing = sorted(found - expected), sorted(expected - found)
    text = ""
    if extra:
        text += f", {len(extra)} not in the netlist ({extra[0]} first)"
    if missing:
        text += f", {len(missing)} missing ({missing[0]} first)"
    return text


def kit_libraries(corner):
    paths = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group, date in KIT_GROUPS.items():
            extension = ".lib" if group == "SEQ" else ".lib.gz"
            paths.append(os.path.join(KIT_LIBS, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}{extension}"))
    return paths


def spef_divider(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\*DIVIDER\s+(\S)", line)
            if match:
                return match.group(1)
            if line.startswith("*D_NET"):
                break
    return "/"


def session_script(level, views, corner, spef, mode):
    cell = LEVELS[level]["cell"]
    lines = [f"read_liberty {{{path}}}" for path in kit_libraries(corner)]
    lines.append('puts "CHECK views"')
    if level == "top":
        lines.append(f"read_liberty {{{views}/rxeq_tile_{corner}.lib}}")
    lines += [
        f"read_liberty {{{views}/{cell}_{corner}.lib}}",
        f"read_verilog {{{views}/{cell}.v}}",
        f"link_design {cell}",
        # The level's own model against its netlist's ports
        f"foreach pin [get_lib_pins -of_objects [get_lib_cells {cell}_{corner}/{cell}]] {{",
        '  puts "MODEL [get_property $pin name] [get_property $pin direction]"',
        '}',
        'foreach port [get_ports *] {',
        '  puts "PORT [get_full_name $port] [get_property $port direction]"',
        '}',
    ]
    if spef:
        divider = spef_divider(spef)
        lines += [
            f"sta::set_path_divider {divider}",
            f"read_spef {{{spef}}}",
            "sta::set_path_divider /",
            # A driver without parasitics is allowed only where its net has no load
            "sta::redirect_string_begin",
            "report_parasitic_annotation -report_unannotated",
            "set listing [sta::redirect_string_end]",
            "set loaded 0",
            "set count 0",
            "foreach name [lrange [split $listing \\n] 1 end] {",
            "  set name [string trim $name]",
            "  if {$name eq \"\" || [string match Found* $name]} continue",
            "  incr count",
            "  set driver [get_pins -quiet $name]",
            "  set net [expr {$driver eq \"\" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]",
            "  if {$net ne \"\" && $net ne \"NULL\" && [llength [get_pins -quiet -of_objects $net -filter \"direction==input\"]]"
            " + [llength [get_ports -quiet -of_objects $net -filter \"direction==output\"]] > 0} {",
            "    incr loaded",
            "    puts \"unannotated with loads: $name\"",
            "  }",
            "}",
            'puts "CHECK parasitics $count $loaded"',
        ]
    if mode:
        lines += [
            f"read_sdc {{{views}/{cell}_{mode}.sdc}}",
            'set clocks {}',
            'foreach clock [all_clocks] { lappend clocks [get_name $clock] }',
            'puts "CHECK clocks [lsort $clocks]"',
            'puts "CHECK slack [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]"',
        ]
    lines.append('puts "CHECK done"')
    return "\n".join(lines) + "\n"


def check_timing(report, level, views, work):
    cell = LEVELS[level]["cell"]
    for corner, spef_corner, mode in SESSIONS:
        spef = os.path.join(views, f"{cell}_{spef_corner}.spef") if spef_corner else None
        label = f"{level} {corner}" + (f" with {os.path.basename(spef)} and the {mode} SDC" if spef else " Liberty")
        needed = [os.path.join(views, f"{cell}_{corner}.lib"), os.path.join(views, f"{cell}.v")]
        needed += [spef, os.path.join(views, f"{cell}_{mode}.sdc")] if spef else []
        needed += [os.path.join(views, f"rxeq_tile_{corner}.lib")] if level == "top" else []
        absent = [path for path in needed if not os.path.isfile(path)]
        if absent:
            report.check(False, f"{label}: cannot read {absent[0]}")
            continue
        if mode:
            sdc = os.path.join(views, f"{cell}_{mode}.sdc")
            with open(sdc) as handle:
                text = handle.read()
            own = re.search(r"^\s*(source|proc|namespace)\b|signoff/sdc\.tcl|mean_arrival", text, re.M)
            report.check(own is None, f"{level} {mode} SDC: plain SDC, no Tcl of ours"
                         + (f" (found '{own.group(0).strip()}')" if own else ""))
        script = os.path.join(work, f"{level}_{corner}.tcl")
        with open(script, "w") as handle:
            handle.write(session_script(level, views, corner, spef, mode))
        log = os.path.join(work, f"{level}_{corner}.log")
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                    capture_output=True, text=True, timeout=3600)
        except (OSError, subprocess.TimeoutExpired) as error:
            report.check(False, f"{label}: sta did not finish ({error})")
            continue
        output = result.stdout + result.stderr
        with open(log, "w") as handle:
            handle.write(output)
        judge_session(report, level, label, output, result.returncode, spef is not None, mode is not None, log)


def judge_session(report, level, label, output, status, with_spef, with_sdc, log):
    marks = {}
    for line in output.splitlines():
        if line.startswith("CHECK "):
            word, _, rest = line[6:].partition(" ")
            marks[word] = rest.split()
    after_kit = output.split("CHECK views", 1)[1] if "CHECK views" in output else output
    complaints = [line for line in after_kit.splitlines()
                  if re.match(r"\s*(Warning|Error)\b", line) or "not found" in line]
    report.check(status == 0 and "done" in marks and not complaints,
                 f"{label}: read without error or warning" +
                 (f" ({complaints[0].strip()}; log {log})" if complaints else "") +
                 (f" (exit {status}; log {log})" if status != 0 or "done" not in marks else ""))
    model = {tuple(line.split()[1:3]) for line in output.splitlines() if line.startswith("MODEL ")}
    ports = {tuple(line.split()[1:3]) for line in output.splitlines() if line.startswith("PORT ")}
    # A bus appears in the model once as a whole and once for each bit, and
    # write_timing_model gives the supply pins as inputs
    buses = {name for name, _ in model if any(port.startswith(name + "[") for port, _ in ports)}
    model = {(name, direction) for name, direction in model if name not in buses and name not in SUPPLIES}
    if ports:
        report.check(model == ports, f"{label}: the level's model has the netlist's {len(ports)} ports"
                     + describe_difference({name for name, _ in model}, {name for name, _ in ports})
                     + ("" if {name for name, _ in model} != {name for name, _ in ports} or model == ports
                        else ", but not their directions"))
    if with_spef and "parasitics" in marks:
        count, loaded = marks["parasitics"]
        report.check(loaded == "0", f"{label}: every loaded net annotated "
                     f"({count} drivers without parasitics, all without loads)" if loaded == "0" else
                     f"{label}: {loaded} loaded nets without parasitics")
    if with_sdc and "clocks" in marks:
        expected = sorted(LEVELS[level]["clocks"])
        report.check(marks["clocks"] == expected, f"{label}: clocks {' '.join(marks['clocks']) or 'none'}")
        if "slack" in marks:
            setup, hold = (float(value) * 1e12 for value in marks["slack"])
            print(f"      worst setup {setup:.1f} ps, hold {hold:.1f} ps (for information)")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--dir", default=os.path.join(ROOT, "build/handoff"), help="the hand-off folder")
    parser.add_argument("--pin-order", default=None, help="default: pin_order.csv in the hand-off folder")
    parser.add_argument("--lef", action="append", default=[], metavar="LEVEL=FILE",
                        help="a LEF to check in place of the hand-off one")
    parser.add_argument("--levels", default="tile,top")
    parser.add_argument("--checks", default=",".join(CHECKS), help="comma list of " + ", ".join(CHECKS))
    parser.add_argument("--work", default=None, help="folder for the sessions' scripts and logs (default: a new temporary one)")
    args = parser.parse_args()

    views = os.path.abspath(args.dir)
    pin_order = args.pin_order or os.path.join(views, "pin_order.csv")
    checks = args.checks.split(",")
    levels = args.levels.split(",")
    given = dict(item.split("=", 1) for item in args.lef)
    report = Report()

    if not os.path.isfile(pin_order):
        report.check(False, f"cannot read the pin-order file {pin_order}")
    else:
        for level in levels:
            cell = LEVELS[level]["cell"]
            if "lef" in checks:
                netlist = os.path.join(views, f"{cell}.v")
                check_lef(report, level, given.get(level, os.path.join(views, f"{cell}.lef")), pin_order,
                          None if level in given else netlist)
        if "timing" in checks:
            work = args.work or tempfile.mkdtemp(prefix="check_views_")
            os.makedirs(work, exist_ok=True)
            for level in levels:
                check_timing(report, level, views, work)
            print(f"      session scripts and logs in {work}")

    print(f"check_views: {'FAIL' if report.failures else 'PASS'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
