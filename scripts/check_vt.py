#!/usr/bin/env python3
"""Vt shares of the cells of every level, from its netlist."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NETLISTS = ["build/signoff/rxeq_tile/layout/final.v", "build/signoff/rxeq/layout/final.v"]
SLVT_CAP = 35.0
RVT_FLOOR = 30.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)")
INSTANCE = re.compile(r"^\s*(\w+)_ASAP7_75t_(\w+)\s+(\\\S+|\w+)\s*\(")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(path):
    """Cells of each flavour, for every module of a netlist."""
    levels = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = MODULE.match(line)
            if match:
                current = levels.setdefault(match[1], {"RVT": 0, "LVT": 0, "SLVT": 0, "other": 0})
                continue
            match = INSTANCE.match(line)
            if not match or current is None or PHYSICAL_ONLY.match(match[1]):
                continue
            current[FLAVOURS.get(match[2], "other")] += 1
    return levels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="*", help=f"default: {' '.join(NETLISTS)}")
    parser.add_argument("--recovered", action="store_true",
                        help=f"hold RVT to at least {RVT_FLOOR:.0f}%%, as after the leakage recovery")
    args = parser.parse_args()

    levels = {}
    for path in args.netlists or [os.path.join(ROOT, name) for name in NETLISTS]:
        if not os.path.isfile(path):
            print(f"check_vt: FAIL, cannot read {path}")
            return 1
        for name, cells in count(path).items():
            if name in levels:
                print(f"check_vt: FAIL, module {name} is in two netlists")
                return 1
            levels[name] = cells

    failures = []
    print(f"{'level':<12} {'cells':>7} {'RVT':>16} {'LVT':>16} {'SLVT':>16} {'other':>6}")
    for name, cells in levels.items():
        total = sum(cells.values())
        if total == 0:
            failures.append(f"{name} has no kit cells")
            continue
        share = {flavour: 100.0 * cells[flavour] / total for flavour in cells}
        columns = " ".join(f"{cells[flavour]:>7} ({share[flavour]:5.1f}%)" for flavour in ("RVT", "LVT", "SLVT"))
        print(f"{name:<12} {total:>7} {columns} {cells['other']:>6}")
        if share["SLVT"] > SLVT_CAP:
            failures.append(f"{name}: SLVT {share['SLVT']:.1f}% over the {SLVT_CAP:.0f}% cap")
        if share["RVT"] < RVT_FLOOR:
            if args.recovered:
                failures.append(f"{name}: RVT {share['RVT']:.1f}% under the {RVT_FLOOR:.0f}% floor")
            else:
                print(f"note: {name} has RVT {share['RVT']:.1f}%, "
                      f"under the {RVT_FLOOR:.0f}% floor that holds after recovery")

    if not levels:
        failures.append("no module found")
    for failure in failures:
        print(f"FAIL  {failure}")
    mode = "recovered" if args.recovered else "before recovery"
    print(f"check_vt ({mode}): {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
