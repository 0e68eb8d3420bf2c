"""Patch plan for a functional ECO of one module of the top.

Compares the module in the synthesized netlist that the layout was built
from with the same module resynthesized from the mended RTL. Synthesis maps
unchanged logic differently after a small change, so nets are compared by
function: both netlists are simulated on the same random values of every
register output, module input and constant, 4,096 patterns at once, with the
cells' Liberty functions. A register whose D input differs is changed. For
each, the new D cone is copied: a net whose values the old netlist has on
some net is taken from the layout, and every other gate is new. Sign-off's
equivalence check proves the result.

    python3 top_drop_cones.py OLD.v NEW.v MODULE LIB... > plan.json
"""

import gzip
import json
import random
import re
import sys

sys.setrecursionlimit(100000)

SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")


def liberty(lib_files):
    """Output pins and their functions by cell, from Liberty"""
    cells = {}
    for path in lib_files:
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            cell = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                block = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                if direction and direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
                    outputs[pin.group(1)] = function.group(1) if function else None
            cells[cell] = outputs
    return cells


def read_module(path, module):
    text = open(path).read()
    start = text.index(f"module {module} ")
    body = text[start:text.index("\nendmodule", start)]
    body = re.sub(r"\(\*.*?\*\)", "", body)
    ports = set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add((kind, f"{name}[{bit}]"))
            else:
                ports.add((kind, name))
    assigns = {}
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        assigns[norm(left)] = norm(right)
    cells = {}
    for master, name, pins in re.findall(r"^\s*([A-Za-z][\w]*)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = dict((pin, norm(net)) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        cells[name.lstrip("\\").strip()] = (master, connections)
    return ports, assigns, cells


def norm(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def register(name):
    return name.split("$")[0]


def evaluate(expression, values, mask):
    """A Liberty function on bit-parallel values"""
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v[{m.group(1)!r}]", python)
    return eval(python, {"v": values}) & mask


class Netlist:
    def __init__(self, path, module, cells):
        self.ports, self.assigns, self.cells = read_module(path, module)
        self.inputs = {name for kind, name in self.ports if kind == "input"}
        self.library = cells
        self.driver = {}
        self.sinks = {}
        for name, (master, connections) in self.cells.items():
            if master not in cells:
                sys.exit(f"drop cones: no Liberty cell {master}")
            for pin, net in connections.items():
                if pin in cells[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))
        self.values = {}

    def sequential(self, name):
        return self.cells[name][0].startswith(SEQUENTIAL)

    def source(self, net):
        """The net behind assigns and buffers"""
        while True:
            if net in self.assigns:
                net = self.assigns[net]
                continue
            if net in self.driver:
                name, pin = self.driver[net]
                master, connections = self.cells[name]
                if master.startswith("BUF"):
                    net = connections["A"]
                    continue
            return net

    def leaf(self, net):
        """The name of a simulation input, or None for a gate's output"""
        net = self.source(net)
        constant = re.match(r"^1'([bh])([01])$", net)
        if constant:
            return "constant " + constant.group(2)
        if net in self.inputs:
            return "port " + net
        if net in self.driver:
            name, pin = self.driver[net]
            if self.sequential(name):
                return f"register {register(name)}.{pin}"
            return None
        return "undriven " + net

    def value(self, net, stimulus):
        net = self.source(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.values[top] = stimulus(leaf)
                stack.pop()
                continue
            name, pin = self.driver[top]
            master, connections = self.cells[name]
            inputs = {p: self.source(n) for p, n in connections.items() if p not in self.library[master]}
            waiting = [n for n in inputs.values() if n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.library[master][pin]
            values = {p: self.values[n] for p, n in inputs.items()}
            self.values[top] = evaluate(function, values, MASK)
            stack.pop()
        return self.values[net]


PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def main():
    old_path, new_path, module = sys.argv[1:4]
    cells = liberty(sys.argv[4:])
    old = Netlist(old_path, module, cells)
    new = Netlist(new_path, module, cells)

    # One random value for each register output, port and constant, shared by
    # both netlists
    generator = random.Random(1)
    stimuli = {}

    def stimulus(leaf):
        if leaf not in stimuli:
            if leaf == "constant 0":
                stimuli[leaf] = 0
            elif leaf == "constant 1":
                stimuli[leaf] = MASK
            elif leaf.startswith("undriven"):
                sys.exit(f"drop cones: {leaf}")
            else:
                stimuli[leaf] = generator.getrandbits(PATTERNS)
        return stimuli[leaf]

    # The old netlist's values, with the net that carries each
    old_nets = {}
    for net in sorted(set(old.driver) | old.inputs):
        source = old.source(net)
        old_nets.setdefault(old.value(source, stimulus), source)

    old_registers = {register(name): name for name in old.cells if old.sequential(name)}
    changed = []
    for name, (master, connections) in sorted(new.cells.items()):
        if not new.sequential(name) or "D" not in connections:
            continue
        before = old_registers.get(register(name))
        if before is None:
            sys.exit(f"drop cones: register {name} is not in the old netlist")
        if new.value(connections["D"], stimulus) != old.value(old.cells[before][1]["D"], stimulus):
            changed.append((before, connections["D"]))

    # The new cones, each net either from the layout or from a new gate
    gates = []
    made = {}

    def reference(net):
        source = new.source(net)
        value = new.value(source, stimulus)
        if value in old_nets:
            return layout_net(old, old_nets[value])
        if source in made:
            return {"gate": made[source]}
        if new.leaf(source) is not None:
            sys.exit(f"drop cones: {source} has no counterpart in the layout")
        name, pin = new.driver[source]
        master, connections = new.cells[name]
        inputs = {p: reference(n) for p, n in connections.items() if p not in cells[master]}
        gate = {"name": f"drop_eco_{len(gates)}", "master": re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", master),
                "output": pin, "inputs": inputs, "synthesized": name}
        gates.append(gate)
        made[source] = gate["name"]
        return {"gate": gate["name"]}

    registers = []
    for flop, net in changed:
        registers.append({"register": flop, "D": reference(net)})
    json.dump({"module": module, "patterns": PATTERNS, "registers": registers, "gates": gates}, sys.stdout, indent=1)
    print()


def layout_net(netlist, net):
    """How to find an old net in the layout: at its driver's pin, or at a
    sink's pin for a port of the module"""
    if net in netlist.driver:
        name, pin = netlist.driver[net]
        return {"instance": name, "pin": pin}
    for name, pin in netlist.sinks.get(net, []):
        if not netlist.cells[name][0].startswith("BUF"):
            return {"instance": name, "pin": pin, "port": net}
    sys.exit(f"drop cones: no cell reads {net}")


if __name__ == "__main__":
    main()
