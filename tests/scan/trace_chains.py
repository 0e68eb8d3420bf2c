#!/usr/bin/env python3
"""Trace the scan chains of a netlist, and write the part of it that shift mode exercises."""

import argparse
import json
import sys

TILE = "rxeq_tile"
LANES = 16
BUFFERS = ("BUF", "HB")


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name, data, known):
        self.name = name
        self.ports = data["ports"]
        self.cells = data["cells"]
        self.known = known
        self.sinks = {}
        self.drivers = {}
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if directions.get(port, "input") == "input":
                        self.sinks.setdefault(bit, []).append((cell_name, port, index))
                    else:
                        self.drivers[bit] = (cell_name, port, index)
        self.inputs = {}
        for port, data in self.ports.items():
            if data["direction"] == "input":
                for index, bit in enumerate(data["bits"]):
                    self.inputs[bit] = (port, index)
        self.scan_out = {}
        for index, bit in enumerate(self.ports.get("scan_out", {}).get("bits", [])):
            self.scan_out.setdefault(bit, []).append(index)

    def kind(self, cell_name):
        return self.cells[cell_name]["type"]

    def pin(self, cell_name, port, index=0):
        return self.cells[cell_name]["connections"][port][index]

    def next_stage(self, bit):
        """Every scan input that a bit reaches through buffers and inverters, with the inversion on the way."""
        found = []
        queue = [(bit, 0)]
        seen = set()
        while queue:
            bit, parity = queue.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for index in self.scan_out.get(bit, []):
                found.append(("port", "scan_out", index, parity))
            for cell_name, port, index in self.sinks.get(bit, []):
                kind = self.kind(cell_name)
                if kind.startswith(BUFFERS) and port == "A":
                    queue.append((self.pin(cell_name, "Y"), parity))
                elif kind.startswith("INV") and port == "A":
                    queue.append((self.pin(cell_name, "Y"), parity ^ 1))
                elif kind.startswith("SDF") and port == "SI":
                    found.append(("flop", cell_name, 0, parity))
                elif kind.startswith("DLL") and port == "D":
                    found.append(("latch", cell_name, 0, parity))
                elif kind in self.known and port == "scan_in":
                    found.append(("block", cell_name, index, parity))
        return found

    def on_scan_enable(self, bit):
        """Whether a net is the scan_en port, through buffers only."""
        seen = set()
        while bit not in seen:
            seen.add(bit)
            if self.inputs.get(bit) == ("scan_en", 0):
                return True
            driver = self.drivers.get(bit)
            if driver is None or not self.kind(driver[0]).startswith(BUFFERS):
                return False
            bit = self.pin(driver[0], "A")
        return False


class Design:
    def __init__(self, data):
        names = {name for name, module in data["modules"].items()
                 if not module.get("attributes", {}).get("blackbox")}
        self.modules = {name: Module(name, data["modules"][name], names) for name in names}
        self.segments = {}

    def trace(self, module_name, chain):
        """Flops, inversion, elements and exit index of the chain entering scan_in[chain]."""
        key = (module_name, chain)
        if key in self.segments:
            return self.segments[key]
        module = self.modules[module_name]
        if chain >= len(module.ports.get("scan_in", {}).get("bits", [])):
            raise ChainError(f"{module_name} has no scan_in[{chain}]")
        bit = module.ports["scan_in"]["bits"][chain]
        flops = 0
        latches = 0
        parity = 0
        elements = []
        visited = set()
        while True:
            found = module.next_stage(bit)
            last = elements[-1][1] if elements else f"scan_in[{chain}]"
            if not found:
                raise ChainError(f"{module_name} chain {chain} ends after {last} ({flops} flops)")
            if len(found) > 1:
                names = ", ".join(f"{name}[{index}]" if kind in ("block", "port") else name
                                  for kind, name, index, _ in found)
                raise ChainError(f"{module_name} chain {chain} forks after {last} into {names}")
            kind, name, index, inversion = found[0]
            parity ^= inversion
            if kind == "port":
                segment = {"flops": flops, "latches": latches, "parity": parity, "elements": elements, "exit": index}
                self.segments[key] = segment
                return segment
            if name in visited:
                raise ChainError(f"{module_name} chain {chain} loops at {name}")
            visited.add(name)
            if kind == "flop":
                flops += 1
                parity ^= 1
                bit = module.pin(name, "QN")
            elif kind == "latch":
                latches += 1
                bit = module.pin(name, "Q")
            else:
                inner = self.trace(module.kind(name), index)
                flops += inner["flops"]
                latches += inner["latches"]
                parity ^= inner["parity"]
                bit = module.pin(name, "scan_out", inner["exit"])
            elements.append((kind, name, index))

    def shift_cone(self, top):
        """Cells that can reach a scan_out port while scan_en is high, for each module.

        A scan flop or clock gate whose SE hangs on scan_en ignores D or ENA
        in shift, so their fan-in stays out. A tile may only be trimmed so
        when every instance of it has scan_en on the top's scan_en.
        """
        wanted = {name: set() for name in self.modules}
        wanted[top] = {("scan_out", index) for index in range(len(self.modules[top].ports["scan_out"]["bits"]))}
        needs = {name: set() for name in self.modules}
        kept = {}
        state = None
        while state != (str(sorted(map(sorted, wanted.values()))), str(sorted(map(sorted, needs.values())))):
            state = (str(sorted(map(sorted, wanted.values()))), str(sorted(map(sorted, needs.values()))))
            for name, module in self.modules.items():
                if not wanted[name]:
                    continue
                kept[name], needs[name] = self._cone(module, wanted, needs)
                for cell_name in kept[name]:
                    if module.kind(cell_name) in self.modules and \
                            not module.on_scan_enable(module.pin(cell_name, "scan_en")):
                        raise ChainError(f"{name}: scan_en of {cell_name} is not the scan_en port")
        return kept

    def _cone(self, module, wanted, needs):
        work = [module.ports[port]["bits"][index] for port, index in wanted[module.name]]
        seen = set()
        cells = set()
        inputs = set()
        while work:
            bit = work.pop()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            if bit in module.inputs:
                inputs.add(module.inputs[bit])
                continue
            if bit not in module.drivers:
                continue
            cell_name, port, index = module.drivers[bit]
            kind = module.kind(cell_name)
            cell = module.cells[cell_name]
            cells.add(cell_name)
            if kind in self.modules:
                if (port, index) not in wanted[kind]:
                    wanted[kind].add((port, index))
                work += [cell["connections"][inner][bit_index] for inner, bit_index in needs[kind]]
                continue
            skip = None
            if kind.startswith("SDF") and module.on_scan_enable(module.pin(cell_name, "SE")):
                skip = "D"
            elif kind.startswith("ICG") and module.on_scan_enable(module.pin(cell_name, "SE")):
                skip = "ENA"
            directions = cell.get("port_directions", {})
            for inner, bits in cell["connections"].items():
                if inner != skip and directions.get(inner) == "input":
                    work += bits
        return cells, inputs


def write_netlist(design, kept, path, source):
    """Structural Verilog of the kept cells, every module with its full port list."""
    with open(path, "w") as handle:
        handle.write(f"// Generated by tests/scan/trace_chains.py: the shift-mode cone of {source}\n")
        for name, module in design.modules.items():
            def net(bit):
                return {"0": "1'b0", "1": "1'b1"}.get(bit, "1'bx") if isinstance(bit, str) else f"n{bit}"

            handle.write(f"module {name} ({', '.join(module.ports)});\n")
            used = set()
            for port, data in module.ports.items():
                width = len(data["bits"])
                bus = f" [{width - 1}:0]" if width > 1 or data.get("offset") is not None else ""
                handle.write(f"  {data['direction']}{bus} {port};\n")
                used.update(bit for bit in data["bits"] if not isinstance(bit, str))
            cells = sorted(kept.get(name, ()))
            for cell_name in cells:
                for bits in module.cells[cell_name]["connections"].values():
                    used.update(bit for bit in bits if not isinstance(bit, str))
            for bit in sorted(used):
                handle.write(f"  wire n{bit};\n")
            for port, data in module.ports.items():
                width = len(data["bits"])
                for index, bit in enumerate(data["bits"]):
                    select = f"{port}[{index}]" if width > 1 else port
                    if data["direction"] == "input":
                        handle.write(f"  assign {net(bit)} = {select};\n")
                    else:
                        handle.write(f"  assign {select} = {net(bit)};\n")
            for cell_name in cells:
                cell = module.cells[cell_name]
                pins = []
                for port, bits in cell["connections"].items():
                    value = net(bits[0]) if len(bits) == 1 else "{" + ", ".join(net(bit) for bit in reversed(bits)) + "}"
                    pins.append(f".{port}({value})")
                handle.write(f"  {cell['type']} \\{cell_name} ({', '.join(pins)});\n")
            handle.write("endmodule\n")


def check_structure(top, chain, segment):
    """Faults against the chain plan: exit port, tile order and the tile's closing lockup latch."""
    faults = []
    if segment["exit"] != chain:
        faults.append(f"leaves at scan_out[{segment['exit']}]")
    blocks = [(name, index) for kind, name, index in segment["elements"] if kind == "block"]
    if top != TILE:
        expected = [(f"u_tile_{lane}", chain) for lane in range(LANES)]
        if blocks != expected:
            faults.append("passes " + " ".join(f"{name}[{index}]" for name, index in blocks))
    elif not segment["elements"] or segment["elements"][-1][0] != "latch":
        faults.append("does not end on a lockup latch")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("json", help="yosys JSON of the netlists")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--header", required=True, help="chain lengths and inversions for the testbench")
    parser.add_argument("--hookup", required=True, help="instance of the design for the testbench")
    parser.add_argument("--cone", required=True, help="netlist of the cells that shift mode exercises")
    args = parser.parse_args()

    with open(args.json) as handle:
        design = Design(json.load(handle))
    if args.top not in design.modules:
        print(f"trace: FAIL, no module {args.top}")
        return 1

    lengths = []
    inversions = []
    failed = False
    for chain in range(args.chains):
        try:
            segment = design.trace(args.top, chain)
        except ChainError as error:
            print(f"chain {chain}: FAIL, {error}")
            failed = True
            continue
        faults = check_structure(args.top, chain, segment)
        blocks = sum(1 for kind, _, _ in segment["elements"] if kind == "block")
        sense = "inverting" if segment["parity"] else "non-inverting"
        latches = f"{segment['latches']} lockup latch" + ("" if segment["latches"] == 1 else "es")
        print(f"chain {chain}: {segment['flops']} flops, {sense}, {latches}"
              + (f", {blocks} tiles" if blocks else "") + ("" if not faults else ": FAIL, " + ", ".join(faults)))
        failed |= bool(faults)
        lengths.append(segment["flops"])
        inversions.append(segment["parity"])
    if failed:
        return 1

    try:
        kept = design.shift_cone(args.top)
    except ChainError as error:
        print(f"trace: FAIL, {error}")
        return 1
    for name, module in design.modules.items():
        print(f"shift cone of {name}: {len(kept.get(name, ()))} of {len(module.cells)} cells")
    write_netlist(design, kept, args.cone, args.json)

    # Testbench header
    with open(args.header, "w") as handle:
        handle.write(f"// Generated by tests/scan/trace_chains.py from the {args.top} netlist\n")
        handle.write(f"localparam int CHAINS = {args.chains};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam bit INVERTS [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n")

    # Clocks on the one shift clock, scan_en high, other inputs low
    connections = []
    for name, port in design.modules[args.top].ports.items():
        if port["direction"] == "output":
            connections.append(f"    .{name}({'scan_out' if name == 'scan_out' else ''})")
        elif name.startswith("clk_"):
            connections.append(f"    .{name}(clock)")
        elif name == "scan_en":
            connections.append(f"    .{name}(1'b1)")
        elif name == "scan_in":
            connections.append(f"    .{name}(scan_in)")
        else:
            connections.append(f"    .{name}('0)")
    with open(args.hookup, "w") as handle:
        handle.write(f"// Generated by tests/scan/trace_chains.py from the {args.top} netlist\n")
        handle.write(f"{args.top} dut (\n" + ",\n".join(connections) + "\n);\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
