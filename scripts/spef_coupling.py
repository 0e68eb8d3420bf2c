#!/usr/bin/env python3
"""Ground and coupling capacitance of named nets in a SPEF.

A probe, not one of the project's checks: it prints figures and passes no
verdict. It fails on a net that the SPEF does not have.

    python3 scripts/spef_coupling.py SPEF NET [NET ...]

Each net's three largest coupling partners are listed under it.
"""
import collections
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    path, names = sys.argv[1], sys.argv[2:]
    ids = {}
    names_of = {}
    totals = {}
    partners = collections.defaultdict(float)
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            if section == "map" and line[:2].startswith("*") and line[1:2].isdigit():
                fields = line.split()
                if len(fields) == 2:
                    names_of[fields[0]] = fields[1]
                    if fields[1] in names:
                        ids[fields[0]] = fields[1]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                current = ids.get(fields[1], fields[1] if fields[1] in names else None)
                if current is not None:
                    totals[current] = [float(fields[2]), 0.0, 0.0]
                section = "net"
                continue
            if current is None:
                continue
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*END"):
                current = None
                section = "net"
            elif line.startswith("*"):
                section = "net"
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    totals[current][1] += float(fields[2])
                elif len(fields) == 4:
                    totals[current][2] += float(fields[3])
                    nets = [names_of.get(node.split(":")[0], node.split(":")[0]) for node in fields[1:3]]
                    other = nets[1] if nets[0] == current else nets[0]
                    partners[(current, other)] += float(fields[3])
    missing = [name for name in names if name not in totals]
    if missing:
        sys.exit(f"spef_coupling: not in {path}: {' '.join(missing)}")
    print(f"{'net':32s} {'total':>8s} {'ground':>8s} {'coupling':>8s}  (fF)")
    for name in names:
        total, ground, coupling = totals[name]
        print(f"{name:32s} {total * 1000:8.1f} {ground * 1000:8.1f} {coupling * 1000:8.1f}")
        ranked = sorted(((value, other) for (net, other), value in partners.items() if net == name), reverse=True)
        for value, other in ranked[:3]:
            print(f"    to {other:28s} {value * 1000:8.1f}")


if __name__ == "__main__":
    main()
