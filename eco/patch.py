#!/usr/bin/env python3
"""Functional ECO patch: changed register cones of a resynthesized netlist, as layout edits."""

import argparse
import gzip
import json
import random
import subprocess
import re
import sys
from collections import defaultdict
from dataclasses import dataclass, field
from pathlib import Path

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)|(\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def log(message):
    print(f"eco-patch: {message}", flush=True)


def fail(message):
    print(f"eco-patch: ERROR {message}", flush=True)
    sys.exit(1)


# Pin directions and sequential cells from the LEF views
def read_lef(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = {"inputs": set(), "outputs": set(), "block": False}
                cells[words[1]] = cell
            elif cell is not None and words[0] == "CLASS" and words[1] == "BLOCK":
                cell["block"] = True
            elif cell is not None and words[0] == "PIN":
                pin = words[1]
            elif cell is not None and pin and words[0] == "DIRECTION":
                cell["outputs" if words[1] == "OUTPUT" else "inputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text + " "):
        escaped, plain, number, other = match.groups()
        yield escaped or plain or number or other


# A flat gate netlist: instances with their pin nets, ports with directions
class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.insts = {}
        self.ports = {}
        stream = tokens(Path(path).read_text())
        for word in stream:
            if word in ("input", "output", "inout"):
                direction = word
                width = None
                word = next(stream)
                if word == "[":
                    high = int(next(stream))
                    next(stream)
                    low = int(next(stream))
                    next(stream)
                    width = (high, low)
                    word = next(stream)
                names = [word]
                for word in stream:
                    if word == ";":
                        break
                    if word != ",":
                        names.append(word)
                for name in names:
                    if width:
                        for bit in range(min(width), max(width) + 1):
                            self.ports[f"{name}[{bit}]"] = direction
                    else:
                        self.ports[name] = direction
            elif word in cells:
                cell = word
                name = next(stream)
                pins = {}
                if next(stream) != "(":
                    fail(f"{path}: unexpected text after instance {name}")
                for word in stream:
                    if word == ")":
                        break
                    if word == ".":
                        pin = next(stream)
                        next(stream)
                        net = next(stream)
                        if net == ")":
                            continue
                        if net == "{":
                            bits = [w for w in iter(lambda: next(stream), "}") if w != ","]
                            for index, bit in enumerate(bits):
                                pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                        else:
                            pins[pin] = net
                        next(stream)
                next(stream)
                self.insts[name] = (cell, pins)
            elif word in ("wire", "module", "endmodule", ";", ",", "(", ")", "[", "]", ":"):
                continue
            elif re.fullmatch(r"[A-Za-z_]\w*", word) and word not in cells and self._is_cell_like(word):
                fail(f"{path}: cell {word} has no LEF view")
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (cell, pins) in self.insts.items():
            for pin, net in pins.items():
                if pin in cells[cell]["outputs"]:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def _is_cell_like(word):
        return word.endswith("_ASAP7_75t_R") or word.endswith("_ASAP7_75t_L") or word.endswith("_ASAP7_75t_SL")

    def is_sequential(self, name):
        cell = self.cells[self.insts[name][0]]
        return cell["block"] or "CLK" in cell["inputs"]


# Cell functions from the Liberty views
def read_liberty(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = parse_function(match.group(1))
    return functions


def parse_function(text):
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&+|^]", text)
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def expression():
        node = product()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, product())
        return node

    def product():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        word = take()
        if word == "(":
            node = expression()
            if take() != ")":
                raise ValueError(text)
        elif word in ("0", "1"):
            node = ("const", int(word))
        else:
            node = ("pin", word)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = expression()
    if peek() is not None:
        raise ValueError(text)
    return node


PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


# Net values of a netlist under shared random values at the cut points
# (register and macro outputs and ports), and their formulas for the solver
class Values:
    def __init__(self, netlist, functions, tag, seed_values):
        self.netlist = netlist
        self.functions = functions
        self.tag = tag
        self.seed_values = seed_values
        self.memo = {}

    def cut_point(self, net):
        source = self.netlist.driver.get(net)
        if source is None:
            if re.fullmatch(r"\d+'[bB][01]", net):
                return ("const", int(net[-1]))
            return ("undriven", net)
        inst, pin = source
        if inst == "port":
            return ("port", pin)
        if self.netlist.is_sequential(inst):
            return ("seq", inst, pin)
        return None

    def node(self, net):
        inst, pin = self.netlist.driver[net]
        cell, pins = self.netlist.insts[inst]
        function = self.functions.get(cell, {}).get(pin)
        if function is None:
            fail(f"no function for {cell}/{pin}")
        return function, pins

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            point = self.cut_point(current)
            if point is not None:
                if point[0] == "const":
                    self.memo[current] = MASK if point[1] else 0
                else:
                    self.memo[current] = self.seed_values(point)
                stack.pop()
                continue
            function, pins = self.node(current)
            waiting = [pins[p] for p in pins_of(function) if pins[p] not in self.memo]
            if waiting:
                stack.extend(waiting)
                if len(stack) > 500000:
                    fail("combinational loop at " + current)
                continue
            self.memo[current] = evaluate(function, {p: self.memo[pins[p]] for p in pins_of(function)})
            stack.pop()
        return self.memo[net]


# Pins of a cell function in name order, so that the miters come out the same in every run
def pins_of(function):
    found = set()
    stack = [function]
    while stack:
        node = stack.pop()
        if node[0] == "pin":
            found.add(node[1])
        elif node[0] != "const":
            stack.extend(node[1:])
    return sorted(found)


def evaluate(function, values):
    kind = function[0]
    if kind == "pin":
        return values[function[1]]
    if kind == "const":
        return MASK if function[1] else 0
    if kind == "not":
        return evaluate(function[1], values) ^ MASK
    first = evaluate(function[1], values)
    second = evaluate(function[2], values)
    if kind == "and":
        return first & second
    if kind == "or":
        return first | second
    return first ^ second


def formula(function, names):
    kind = function[0]
    if kind == "pin":
        return names[function[1]]
    if kind == "const":
        return "true" if function[1] else "false"
    if kind == "not":
        return f"(not {formula(function[1], names)})"
    return f"({kind} {formula(function[1], names)} {formula(function[2], names)})"


# Equivalence of net pairs, one net of each netlist, in one miter that ABC
# sweeps; a pair whose difference does not become constant 0 counts as different
class Prover:
    def __init__(self, command, folder):
        self.command = command
        self.folder = Path(folder)
        self.folder.mkdir(parents=True, exist_ok=True)
        self.rounds = 0

    def equal_pairs(self, pairs):
        if not pairs:
            return set()
        self.rounds += 1
        names = {}
        lines = []
        inputs = []
        serial = [0]

        def fresh():
            serial[0] += 1
            return f"n{serial[0]}"

        def emit(function, pin_names):
            kind = function[0]
            if kind == "pin":
                return pin_names[function[1]]
            name = fresh()
            if kind == "const":
                lines.append(f".names {name}" + ("\n1" if function[1] else ""))
            elif kind == "not":
                lines.append(f".names {emit(function[1], pin_names)} {name}\n0 1")
            else:
                first = emit(function[1], pin_names)
                second = emit(function[2], pin_names)
                cover = {"and": "11 1", "or": "1- 1\n-1 1", "xor": "10 1\n01 1"}[kind]
                lines.append(f".names {first} {second} {name}\n{cover}")
            return name

        def net_name(values, net):
            stack = [net]
            while stack:
                current = stack[-1]
                key = (values.tag, current)
                if key in names:
                    stack.pop()
                    continue
                point = values.cut_point(current)
                if point is not None:
                    if point[0] == "const":
                        name = fresh()
                        lines.append(f".names {name}" + ("\n1" if point[1] else ""))
                        names[key] = name
                    else:
                        point_key = ("cut", repr(point))
                        if point_key not in names:
                            names[point_key] = fresh()
                            inputs.append(names[point_key])
                        names[key] = names[point_key]
                    stack.pop()
                    continue
                function, pins = values.node(current)
                waiting = [pins[p] for p in pins_of(function) if (values.tag, pins[p]) not in names]
                if waiting:
                    stack.extend(waiting)
                    continue
                names[key] = emit(function, {p: names[(values.tag, pins[p])] for p in pins_of(function)})
                stack.pop()
            return names[(values.tag, net)]

        outputs = []
        for index, (first_values, first, second_values, second) in enumerate(pairs):
            a = net_name(first_values, first)
            b = net_name(second_values, second)
            output = f"d{index}"
            lines.append(f".names {a} {b} {output}\n10 1\n01 1")
            outputs.append(output)
        miter = self.folder / f"miter_{self.rounds}.blif"
        with open(miter, "w") as out:
            out.write(".model miter\n")
            out.write(".inputs " + " ".join(inputs or ["unused"]) + "\n")
            out.write(".outputs " + " ".join(outputs) + "\n")
            out.write("\n".join(lines) + "\n.end\n")
        swept = self.folder / f"swept_{self.rounds}.blif"
        script = f"read_blif {miter}; strash; fraig; write_blif {swept}"
        result = subprocess.run(self.command + ["-c", script], capture_output=True, text=True)
        if result.returncode != 0 or not swept.exists():
            fail(f"ABC failed on {miter}: {result.stdout[-500:]} {result.stderr[-500:]}")
        text = swept.read_text()
        zero = set(re.findall(r"^\.names (d\d+)\n 0$", text, flags=re.M))
        return {index for index in range(len(pairs)) if f"d{index}" in zero}


# Cell locations of the layout, in database units
def read_locations(path):
    locations = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if match:
                locations[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return locations


def base_function(cell):
    return re.sub(r"x[0-9p]+f?_ASAP7_75t_(R|L|SL)$", "", cell)


# The database keeps the brackets of a flattened name escaped
def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_name(name):
    return "{" + name + "}"


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="views with the cell functions")
    parser.add_argument("--abc", default="yosys-abc", help="ABC, which proves the pairs of nets equal")
    parser.add_argument("--work", required=True, help="folder for the miters")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--layout", required=True, help="netlist of the routed frozen design")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed frozen design")
    parser.add_argument("--net-slack", required=True, help="setup slack of each layout net, in ps")
    parser.add_argument("--isolate-below", type=float, default=120.0, help="slack under which a tapped net gets a buffer, in ps")
    parser.add_argument("--isolate-beyond", type=float, default=20.0, help="distance of the new loads beyond which, in um")
    parser.add_argument("--isolation-buffer", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--chains", required=True, help="scan chain report of the frozen layout")
    parser.add_argument("--prefix", default="eco_tee")
    parser.add_argument("--tcl", required=True, help="layout edits to write")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--chains-out", required=True, help="scan chain report after the edits")
    return parser.parse_args()


# Both netlists with their cell views, their simulation values and the prover
@dataclass
class Design:
    cells: dict
    new: Netlist
    layout: Netlist
    old_values: Values
    new_values: Values
    prover: Prover


# Read the cell views, both netlists and the cell functions
def read_design(arguments):
    cells = read_lef(arguments.lef)
    log(f"{len(cells)} cell views")
    new = Netlist(arguments.new, cells)
    layout = Netlist(arguments.layout, cells)
    log(f"patched netlist {len(new.insts)} cells, layout {len(layout.insts)} cells")
    if set(new.ports) != set(layout.ports):
        fail("the ports differ between the netlists")

    functions = read_liberty(arguments.liberty)
    log(f"{len(functions)} cell functions")
    seeds = {}

    def seed_values(point):
        key = repr(point)
        if key not in seeds:
            seeds[key] = random.Random(key).getrandbits(PATTERNS)
        return seeds[key]

    old_values = Values(layout, functions, "layout", seed_values)
    new_values = Values(new, functions, "new", seed_values)
    prover = Prover(arguments.abc.split(), arguments.work)
    return Design(cells, new, layout, old_values, new_values, prover)


# Endpoints: register, clock gate and macro inputs, and outputs
def endpoints(netlist):
    points = {}
    for name, (cell, pins) in netlist.insts.items():
        if netlist.is_sequential(name):
            for pin, net in pins.items():
                if pin in netlist.cells[cell]["inputs"] and pin not in ("SE", "SI"):
                    points[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            points[("port", port)] = port
    return points


# Compare the endpoints of both netlists in simulation, then prove the alike ones
def compare_endpoints(design):
    new, layout, cells = design.new, design.layout, design.cells
    old_points = endpoints(layout)
    new_points = endpoints(new)
    new_sequential = sorted(n for n in new.insts if new.is_sequential(n) and n not in layout.insts)
    removed_sequential = sorted(n for n in layout.insts if layout.is_sequential(n) and n not in new.insts)
    if removed_sequential:
        fail(f"the patch removes registers, which this script does not handle: {removed_sequential[:5]}")
    for name in new_sequential:
        if not cells[new.insts[name][0]]["inputs"] >= {"CLK", "D"} or cells[new.insts[name][0]]["block"]:
            fail(f"new sequential cell {name} is not a flop")

    # Sort the endpoints into changed and alike
    changed = []
    alike = []
    for point, net in sorted(new_points.items()):
        if point[0] in new_sequential:
            changed.append(point)
        elif point not in old_points:
            fail(f"endpoint {point} is new but its cell is not")
        elif design.new_values.of(net) != design.old_values.of(old_points[point]):
            changed.append(point)
        else:
            alike.append(point)

    # Prove the alike endpoints, and take the unproved ones as changed
    pairs = [(design.new_values, new_points[point], design.old_values, old_points[point]) for point in alike]
    proved = design.prover.equal_pairs(pairs)
    unproved = [point for index, point in enumerate(alike) if index not in proved]
    changed = sorted(changed + unproved)
    log(f"{len(alike)} endpoints alike in simulation, {len(proved)} proved equal, {len(unproved)} not proved and taken as changed")
    log(f"{len(new_sequential)} new registers, {len(changed)} endpoints with a changed cone")
    return new_points, new_sequential, changed


# Find the nets of the changed cones that a layout net computes, by simulation, then proved
def find_cones(design, new_points, new_sequential, changed):
    new, layout = design.new, design.layout
    new_values, old_values = design.new_values, design.old_values

    # Layout nets by their values in simulation
    reusable = {}
    for net, (inst, pin) in layout.driver.items():
        if inst != "port" and not layout.is_sequential(inst):
            reusable.setdefault(old_values.of(net), []).append(net)

    # Walk the changed cones back to their cut points
    cone_nets = []
    seen = set()
    stack = [new_points[point] for point in changed]
    for flop in new_sequential:
        stack.append(new.insts[flop][1]["D"])
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if new_values.cut_point(net) is not None:
            continue
        cone_nets.append(net)
        function, pins = new_values.node(net)
        stack.extend(pins[p] for p in pins_of(function))

    # Pair each cone net with up to eight layout nets alike in simulation, and prove them
    pairs = []
    for net in cone_nets:
        vector = new_values.of(net)
        if vector in (0, MASK):
            continue
        for candidate in reusable.get(vector, [])[:8]:
            pairs.append((new_values, net, old_values, candidate))
    proved = design.prover.equal_pairs(pairs)
    reuse = defaultdict(list)
    for index in sorted(proved):
        reuse[pairs[index][1]].append(pairs[index][3])
    log(f"{len(cone_nets)} nets in the changed cones, {len(pairs)} alike in simulation, {len(reuse)} proved equal to a layout net")
    return reuse


# Cells and nets that the patch adds, the data nets of its new registers and the
# endpoints that it moves to a new cone
@dataclass
class Edits:
    prefix: str
    new_sequential: list
    created: list = field(default_factory=list)
    created_nets: dict = field(default_factory=dict)
    new_flop_nets: dict = field(default_factory=dict)
    data_nets: dict = field(default_factory=dict)
    rewired: list = field(default_factory=list)
    serial: int = 0

    def new_name(self, kind):
        self.serial += 1
        return f"{self.prefix}_{kind}_{self.serial}"


# Map the changed cones to layout nets, with new cells where no layout net computes them
def map_to_layout(design, prefix, locations, new_points, new_sequential, changed, reuse):
    new, layout, cells = design.new, design.layout, design.cells
    edits = Edits(prefix, new_sequential)
    resolved = {}

    # Input ports reach the logic through the buffer that each drives in the layout
    def port_net(port):
        for inst, _ in layout.loads.get(port, []):
            if inst != "port" and base_function(layout.insts[inst][0]) == "BUF":
                return layout.insts[inst][1]["Y"]
        fail(f"input {port} drives no buffer in the layout")

    # Name the output net of each new register
    for flop in new_sequential:
        cell, pins = new.insts[flop]
        out_net = pins.get("QN") or pins.get("Q")
        net_name = edits.new_name("net")
        edits.new_flop_nets[flop] = net_name
        edits.created_nets[net_name] = []
        if out_net:
            resolved[out_net] = net_name

    # Of the layout nets that compute a function, take the one nearest to its use
    def nearest(candidates, near):
        def cost(net):
            source = layout.driver[net][0]
            x, y = locations.get(source, near)
            return abs(x - near[0]) + abs(y - near[1]) + 500 * len(layout.loads.get(net, [])), net
        return min(candidates, key=cost)

    def resolve(net, near):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in resolved:
                stack.pop()
                continue
            source = new.driver.get(current)
            if source is None:
                fail(f"net {current} of the patched netlist has no driver")
            inst, pin = source
            if inst == "port":
                resolved[current] = port_net(pin)
                stack.pop()
                continue
            if new.is_sequential(inst):
                if inst not in layout.insts:
                    fail(f"register {inst} is missing from the layout")
                layout_net = layout.insts[inst][1].get(pin)
                if layout_net is None:
                    fail(f"pin {pin} of {inst} is unconnected in the layout")
                resolved[current] = layout_net
                stack.pop()
                continue
            if current in reuse:
                resolved[current] = nearest(reuse[current], near)
                stack.pop()
                continue
            cell, pins = new.insts[inst]
            inputs = [(p, n) for p, n in sorted(pins.items()) if p in cells[cell]["inputs"]]
            waiting = [n for _, n in inputs if n not in resolved]
            if waiting:
                stack.extend(waiting)
                continue
            # Buffers of synthesis are left out: the layout buffers the new nets itself
            if base_function(cell) == "BUF":
                resolved[current] = resolved[pins["A"]]
                stack.pop()
                continue
            name = edits.new_name("cell")
            outputs = {}
            for p, n in pins.items():
                if p in cells[cell]["outputs"]:
                    net_name = edits.new_name("net")
                    edits.created_nets[net_name] = []
                    outputs[p] = net_name
                    resolved[n] = net_name
            edits.created.append((name, cell, {p: resolved[n] for p, n in inputs}, outputs, inst))
            stack.pop()
        return resolved[net]

    # Rewire each changed endpoint to its new cone
    for point in changed:
        inst, pin = point
        net = new_points[point]
        target = resolve(net, locations.get(inst, (0, 0)))
        if inst == "port":
            fail(f"output {pin} changed, which this script does not handle")
        if inst in new_sequential:
            continue
        current = layout.insts[inst][1].get(pin)
        if current != target:
            edits.rewired.append((inst, pin, current, target))

    # A new register is planned beside the layout register whose name comes nearest
    layout_flops = sorted(n for n in layout.insts if layout.is_sequential(n) and n in locations)
    for flop in new_sequential:
        namesake = max(layout_flops, key=lambda n: (len(_common_prefix(n, flop)), n))
        edits.data_nets[flop] = resolve(new.insts[flop][1]["D"], locations[namesake])
    return edits


# New flops: the scan twin of the synthesized cell, on the clock and scan nets of a neighbour
def scan_twin(cell, cells):
    twin = re.sub(r"^DFF([HL])QN(x[0-9]+)", r"SDF\1\2", cell)
    if twin == cell or twin not in cells:
        fail(f"no scan twin for {cell}")
    return twin


def clock_source(netlist, net):
    cells = netlist.cells
    for _ in range(64):
        source = netlist.driver.get(net)
        if source is None or source[0] == "port":
            return net
        inst, _ = source
        cell, pins = netlist.insts[inst]
        if "GCLK" in cells[cell]["outputs"]:
            return inst
        if "A" in pins and len(cells[cell]["inputs"]) == 1:
            net = pins["A"]
            continue
        return inst
    return net


def fixed_point(layout, locations, net):
    source = layout.driver.get(net)
    if source and source[0] != "port" and source[0] in locations:
        return locations[source[0]]
    return None


# A new cell goes where its output is used: beside the register that it feeds, or
# beside the new cells that it feeds. A new register goes between its input cone
# and its loads.
def place_cells(layout, locations, edits, fixed_place):
    new_sequential = edits.new_sequential
    loads_of = defaultdict(list)
    for name, _, inputs, outputs, _ in edits.created:
        for net in inputs.values():
            loads_of[net].append(name)
    for inst, pin, current, target in edits.rewired:
        loads_of[target].append(("sink", inst))
    for flop in new_sequential:
        loads_of[edits.data_nets[flop]].append(flop)
    outputs_of = {name: list(outputs.values()) for name, _, _, outputs, _ in edits.created}
    outputs_of.update({flop: [edits.new_flop_nets[flop]] for flop in new_sequential})
    inputs_of = {name: list(inputs.values()) for name, _, inputs, _, _ in edits.created}
    inputs_of.update({flop: [edits.data_nets[flop]] for flop in new_sequential})
    producer = {net: name for name, nets in outputs_of.items() for net in nets}
    place = {name: fixed_place.get(name) for name in outputs_of}
    for _ in range(40):
        for name in place:
            if name in fixed_place:
                continue
            points = []
            for net in outputs_of[name]:
                for load in loads_of[net]:
                    if isinstance(load, tuple):
                        points.append(locations[load[1]])
                    elif place[load] is not None:
                        points.append(place[load])
            if not points or name in new_sequential:
                for net in inputs_of[name]:
                    point = fixed_point(layout, locations, net)
                    if point is None and net in producer:
                        point = place[producer[net]]
                    if point is not None:
                        points.append(point)
            if points:
                place[name] = _mean(points)
    return place, loads_of


# A layout net with little setup slack, tapped by new cells far from its driver,
# is tapped through a buffer beside the driver, so that the new loads and their
# wire do not slow its own paths
def isolate_taps(design, arguments, locations, edits, place, loads_of):
    layout = design.layout
    slack = {}
    for line in Path(arguments.net_slack).read_text().splitlines():
        net, value = line.rsplit(" ", 1)
        slack[net.replace("\\", "")] = float(value)
    isolated = {}
    fixed_place = {}
    reach = arguments.isolate_beyond * 1000
    for net in sorted(loads_of):
        if net in edits.created_nets or net not in layout.driver or layout.driver[net][0] == "port":
            continue
        if slack.get(net, float("inf")) >= arguments.isolate_below:
            continue
        driver = fixed_point(layout, locations, net)
        if driver is None:
            continue
        far = 0
        for load in loads_of[net]:
            point = locations[load[1]] if isinstance(load, tuple) else place[load]
            if point is not None:
                far = max(far, abs(point[0] - driver[0]) + abs(point[1] - driver[1]))
        if far <= reach:
            continue
        name = edits.new_name("cell")
        output = edits.new_name("net")
        edits.created_nets[output] = []
        isolated[net] = output
        fixed_place[name] = driver
        edits.created.append((name, arguments.isolation_buffer, {"A": net}, {"Y": output}, f"isolation of {net}"))

    # Move the new loads of each isolated net to its buffer
    edits.created = [(name, cell, inputs if name in fixed_place else {p: isolated.get(n, n) for p, n in inputs.items()},
                      outputs, source) for name, cell, inputs, outputs, source in edits.created]
    edits.data_nets = {flop: isolated.get(net, net) for flop, net in edits.data_nets.items()}
    edits.rewired = [(inst, pin, current, isolated.get(target, target)) for inst, pin, current, target in edits.rewired]
    log(f"{len(isolated)} tapped nets with under {arguments.isolate_below:g} ps of setup slack and loads over "
        f"{arguments.isolate_beyond:g} um away get a buffer beside their driver")
    return fixed_place


# Each new flop enters its chain ahead of the nearest flop on the same clock
def choose_scan_neighbours(design, locations, edits, place):
    new, layout, cells = design.new, design.layout, design.cells
    clock_of = {n: clock_source(new, p["CLK"]) for n, (c, p) in new.insts.items()
                if n in layout.insts and "CLK" in p and not cells[c]["block"] and "GCLK" not in cells[c]["outputs"]}
    flops = []
    for flop in edits.new_sequential:
        cell, pins = new.insts[flop]
        clock = clock_source(new, pins["CLK"])
        candidates = [n for n, source in clock_of.items() if source == clock and n in locations]
        if not candidates:
            fail(f"no register shares the clock of {flop}")
        x, y = place[flop]
        neighbour = min(candidates, key=lambda n: (abs(locations[n][0] - x) + abs(locations[n][1] - y), n))
        flops.append((flop, scan_twin(cell, cells), edits.data_nets[flop], neighbour))
        # Stand beside the neighbour, whose clock net it joins: a far sink slows that net's edges
        place[flop] = locations[neighbour]
    return flops


# Plan the new cells, buffer the slow taps, then plan again and pick the scan neighbours
def plan_placement(design, arguments, locations, edits):
    place, loads_of = place_cells(design.layout, locations, edits, {})
    fixed_place = isolate_taps(design, arguments, locations, edits, place, loads_of)
    place, _ = place_cells(design.layout, locations, edits, fixed_place)
    unplaced = [name for name, point in place.items() if point is None]
    if unplaced:
        fail(f"no location for {unplaced[:5]}")
    flops = choose_scan_neighbours(design, locations, edits, place)
    return place, flops


# Trace the chains of the layout from each scan input through buffers and inverters
def trace_chains(layout):
    chain_of = {}
    successor = {}
    for name, (cell, pins) in layout.insts.items():
        if "SI" not in pins:
            continue
        net = pins["SI"]
        for _ in range(16):
            source = layout.driver.get(net)
            if source is None:
                fail(f"scan input of {name} has no driver")
            if source[0] == "port":
                successor.setdefault(source[1], name)
                break
            prev, _ = source
            if "SI" in layout.insts[prev][1]:
                successor[prev] = name
                break
            prev_pins = layout.insts[prev][1]
            if "A" not in prev_pins:
                fail(f"scan input of {name} comes from {prev}")
            net = prev_pins["A"]
    for chain in range(16):
        flop = successor.get(f"scan_in[{chain}]")
        while flop is not None:
            chain_of[flop] = chain
            flop = successor.get(flop)
    return chain_of


# Read the chain report of the frozen layout, by chain
def read_chain_report(path):
    report = {}
    header = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if header is None:
            header = line
            continue
        if words:
            report[int(words[0])] = [words[1], int(words[2]), words[3], words[4]]
    return header, report


# Count each new flop on its neighbour's chain, where it may become the first flop
def enter_chains(flops, chain_of, report):
    for flop, _, _, neighbour in flops:
        chain = chain_of.get(neighbour)
        if chain is None:
            fail(f"{neighbour} is on no scan chain")
        report[chain][1] += 1
        if report[chain][2].replace("\\", "") == neighbour:
            report[chain][2] = database_name(flop)


# Sweep the cells that the rewiring leaves without loads
def sweep_dead_cells(design, edits, flops):
    layout, cells = design.layout, design.cells
    loads = {net: len(items) for net, items in layout.loads.items()}
    for inst, pin, current, target in edits.rewired:
        loads[current] -= 1
        loads[target] = loads.get(target, 0) + 1
    for _, _, inputs, _, _ in edits.created:
        for net in inputs.values():
            loads[net] = loads.get(net, 0) + 1
    for _, _, data_net, _ in flops:
        loads[data_net] = loads.get(data_net, 0) + 1
    removed = []
    queue = [current for _, _, current, _ in edits.rewired]
    while queue:
        net = queue.pop()
        if loads.get(net, 0) > 0 or net in layout.ports:
            continue
        source = layout.driver.get(net)
        if source is None or source[0] == "port":
            continue
        inst, _ = source
        if inst in removed or layout.is_sequential(inst):
            continue
        cell, pins = layout.insts[inst]
        if any(loads.get(n, 0) > 0 for p, n in pins.items() if p in cells[cell]["outputs"]):
            continue
        removed.append(inst)
        for p, n in pins.items():
            if p in cells[cell]["inputs"]:
                loads[n] -= 1
                queue.append(n)
    return removed


# Write the layout edits as Tcl
def write_edits(path, edits, place, flops, removed):
    # Define the edit procs
    lines = ["# Layout edits of the ECO, written by eco/patch.py", "set block [ord::get_db_block]", "set db [ord::get_db]"]
    lines.append("proc eco_net {block name} {\n    set net [$block findNet $name]\n    if {$net ne \"NULL\"} {\n        return $net\n    }\n    if {![string match " + edits.prefix + "_net_* $name]} {\n        error \"eco: no net $name\"\n    }\n    return [odb::dbNet_create $block $name]\n}")
    lines.append("proc eco_inst {block db master name} {\n    set inst [odb::dbInst_create $block [$db findMaster $master] $name]\n    if {$inst eq \"NULL\"} {\n        error \"eco: cannot create $name ($master)\"\n    }\n    return $inst\n}")
    lines.append("proc eco_find {block name} {\n    set inst [$block findInst $name]\n    if {$inst eq \"NULL\"} {\n        error \"eco: no instance $name\"\n    }\n    return $inst\n}")
    lines.append("proc eco_connect {iterm net} {\n    set held [$net isDoNotTouch]\n    $net setDoNotTouch 0\n    $iterm connect $net\n    $net setDoNotTouch $held\n}")
    lines.append("proc eco_disconnect {iterm} {\n    set net [$iterm getNet]\n    set held [$net isDoNotTouch]\n    $net setDoNotTouch 0\n    $iterm disconnect\n    $net setDoNotTouch $held\n}")
    lines.append("set eco_new_insts {}")
    lines.append("set eco_touched_nets {}")

    # Add the new cells of the cones
    for name, cell, inputs, outputs, source in edits.created:
        lines.append(f"# {source}")
        lines.append(f"set inst [eco_inst $block $db {cell} {name}]")
        lines.append("lappend eco_new_insts $inst")
        lines.append(f"$inst setLocation {place[name][0]} {place[name][1]}")
        for pin, net in sorted({**inputs, **outputs}.items()):
            lines.append(f"eco_connect [$inst findITerm {pin}] [eco_net $block {tcl_name(net)}]")
            lines.append(f"lappend eco_touched_nets {tcl_name(net)}")

    # Add the new registers, each ahead of its neighbour on the chain
    for flop, twin, data_net, neighbour in flops:
        lines.append(f"# new register {flop}, beside {neighbour}")
        lines.append(f"set inst [eco_inst $block $db {twin} {tcl_name(database_name(flop))}]")
        lines.append("lappend eco_new_insts $inst")
        lines.append(f"set neighbour [eco_find $block {tcl_name(neighbour)}]")
        lines.append(f"eco_connect [$inst findITerm D] [eco_net $block {tcl_name(data_net)}]")
        lines.append(f"eco_connect [$inst findITerm QN] [eco_net $block {edits.new_flop_nets[flop]}]")
        lines.append("foreach pin {CLK SE SI} {\n    set net [[$neighbour findITerm $pin] getNet]\n    eco_connect [$inst findITerm $pin] $net\n    lappend eco_touched_nets [$net getName]\n}")
        lines.append("# enter the chain just ahead of the neighbour")
        lines.append("eco_disconnect [$neighbour findITerm SI]")
        lines.append(f"eco_connect [$neighbour findITerm SI] [eco_net $block {edits.new_flop_nets[flop]}]")
        lines.append(f"lappend eco_touched_nets {tcl_name(data_net)} {edits.new_flop_nets[flop]}")
        lines.append(f"$inst setLocation {place[flop][0]} {place[flop][1]}")

    # Move the changed endpoints to their new cones
    for inst, pin, current, target in edits.rewired:
        lines.append(f"# {inst}/{pin} leaves {current}")
        lines.append(f"set inst [eco_find $block {tcl_name(inst)}]")
        lines.append(f"eco_disconnect [$inst findITerm {pin}]")
        lines.append(f"eco_connect [$inst findITerm {pin}] [eco_net $block {tcl_name(target)}]")
        lines.append(f"lappend eco_touched_nets {tcl_name(current)} {tcl_name(target)}")

    # Remove the dead cells
    for inst in removed:
        lines.append("# dead after the rewiring")
        lines.append(f"set inst [eco_find $block {tcl_name(inst)}]")
        lines.append("foreach iterm [$inst getITerms] {\n    set net [$iterm getNet]\n    if {$net ne \"NULL\" && ![$net isSpecial]} {\n        lappend eco_touched_nets [$net getName]\n    }\n}")
        lines.append("odb::dbInst_destroy $inst")

    Path(path).write_text("\n".join(lines) + "\n")


# Write the chain report after the edits
def write_chain_report(path, header, report):
    with open(path, "w") as out:
        out.write(header + "\n")
        for chain in sorted(report):
            clock, count, first, last = report[chain]
            out.write(f"{chain:<6d} {clock:<9s} {count:6d}  {first:<40s} {last}\n")


# Write the summary as text and as JSON, and log its counts
def write_summary(path, layout, edits, changed, flops, removed, chain_of):
    new_sequential = edits.new_sequential
    summary = [
        f"new registers {len(new_sequential)}",
        f"changed endpoints {len(changed)}",
        f"cells added {len(edits.created) + len(flops)}",
        f"cells removed {len(removed)}",
        f"endpoints rewired {len(edits.rewired)}",
        "",
        "changed endpoints:",
    ]
    summary += [f"  {inst}/{pin}" + ("  (new register)" if inst in new_sequential else "") for inst, pin in changed]
    summary += ["", "new registers and their scan neighbours:"]
    summary += [f"  {flop} ({twin}) ahead of {neighbour} on chain {chain_of[neighbour]}" for flop, twin, _, neighbour in flops]
    summary += ["", "cells added to cones:"]
    counts = defaultdict(int)
    for _, cell, _, _, _ in edits.created:
        counts[cell] += 1
    summary += [f"  {cell} {count}" for cell, count in sorted(counts.items())]
    summary += ["", "cells removed:"] + [f"  {inst} ({layout.insts[inst][0]})" for inst in removed]
    Path(path).write_text("\n".join(summary) + "\n")
    record = {
        "new_registers": new_sequential,
        "removed_cells": removed,
        "cells_added": len(edits.created) + len(flops),
        "cells_removed": len(removed),
        "changed_endpoints": [f"{inst}/{pin}" for inst, pin in changed],
    }
    Path(path).with_suffix(".json").write_text(json.dumps(record, indent=1) + "\n")
    for line in summary[:5]:
        log(line)


def main():
    arguments = parse_arguments()
    design = read_design(arguments)
    new_points, new_sequential, changed = compare_endpoints(design)
    reuse = find_cones(design, new_points, new_sequential, changed)
    locations = read_locations(arguments.def_file)
    edits = map_to_layout(design, arguments.prefix, locations, new_points, new_sequential, changed, reuse)
    place, flops = plan_placement(design, arguments, locations, edits)
    chain_of = trace_chains(design.layout)
    header, report = read_chain_report(arguments.chains)
    enter_chains(flops, chain_of, report)
    removed = sweep_dead_cells(design, edits, flops)
    write_edits(arguments.tcl, edits, place, flops, removed)
    write_chain_report(arguments.chains_out, header, report)
    write_summary(arguments.summary, design.layout, edits, changed, flops, removed, chain_of)


def _common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


def _mean(points):
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


if __name__ == "__main__":
    main()
