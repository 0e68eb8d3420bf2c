#!/usr/bin/env python3
"""Placed cells of a routed database by group, physical-only cells apart (in OpenROAD's Python).

    openroad -python -exit scripts/count_cells.py build/flow/rxeq/results/asap7/rxeq/eco/6_final.odb
"""

import argparse
import re
import sys

import odb

PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")

# Cells the flow adds, by instance name, ahead of the RTL modules they sit in
ADDED = [
    ("lane port buffers", re.compile(r"^north_buffer_")),
    ("clock trunk and delay chains", re.compile(r"^(clk_dsp_|clk_mgmt_delay|u_search_u_gate_u_cell_delay)")),
    ("clock tree", re.compile(r"^clkbuf_")),
    ("hold buffers", re.compile(r"^hold\d+")),
    ("scan lockup latches", re.compile(r"^scan_lockup_")),
    ("port buffers", re.compile(r"^(input|output)\d+")),
]


def group(name):
    for label, pattern in ADDED:
        if pattern.match(name):
            return label
    module = re.match(r"^(u_[A-Za-z0-9_]+?)[./]", name)
    if module:
        return re.sub(r"_\d+$", "_*", module[1])
    return "other logic and repair cells"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    args = parser.parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"count_cells: nothing read from {args.odb}")

    counts, physical, blocks = {}, 0, {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            blocks[master.getName()] = blocks.get(master.getName(), 0) + 1
            continue
        if master.getName().startswith(PHYSICAL_ONLY):
            physical += 1
            continue
        label = group(inst.getName())
        counts[label] = counts.get(label, 0) + 1

    total = sum(counts.values())
    width = max(len(label) for label in counts) if counts else 10
    for label, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{label:<{width}}  {count:>7,}")
    print(f"{'placed cells':<{width}}  {total:>7,}")
    print(f"{'physical-only cells':<{width}}  {physical:>7,}")
    for name, count in blocks.items():
        print(f"{'instances of ' + name:<{width}}  {count:>7,}")


if __name__ == "__main__":
    main()
