#!/usr/bin/env python3
# ------------------------------------------------------------------
# fix_patch.py
# Functional ECO patch from a resynthesized netlist
# ------------------------------------------------------------------

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

# ------------------------------------------------------------------
# Cell library
# ------------------------------------------------------------------


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


class Library:
    def __init__(self):
        self.directions = {}
        self.functions = {}
        self.sequential = set()
        self.clock_gates = set()
        self.sizes = {}
        self.compiled = {}

    def read_lef(self, path):
        master = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                self.directions.setdefault(master, {})
            elif words[0] == "SIZE" and master and pin is None:
                self.sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                self.directions[master][pin] = words[1]
            elif words[0] == "USE" and master and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                self.directions[master].pop(pin, None)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None

    def read_liberty(self, path):
        depth = 0
        cell = None
        pin = None
        cell_depth = pin_depth = -1
        for line in read_text(path).splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
            if match and cell is None:
                cell = match.group(1)
                cell_depth = depth
                self.functions.setdefault(cell, {})
            elif cell and re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", stripped):
                self.sequential.add(cell)
            elif cell and stripped.startswith("clock_gating_integrated_cell"):
                self.clock_gates.add(cell)
            elif cell and pin is None and re.match(r"pin\s*\(", stripped):
                pin = re.match(r"pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", stripped).group(1)
                pin_depth = depth
            elif cell and pin and stripped.startswith("function"):
                match = re.search(r"\"(.*)\"", stripped)
                if match:
                    self.functions[cell][pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None

    def outputs(self, master):
        return [pin for pin, direction in self.directions.get(master, {}).items() if direction == "OUTPUT"]

    def inputs(self, master):
        return [pin for pin, direction in self.directions.get(master, {}).items() if direction == "INPUT"]

    def is_combinational(self, master):
        if master in self.sequential or master in self.clock_gates:
            return False
        outputs = self.outputs(master)
        functions = self.functions.get(master, {})
        return bool(outputs) and all(pin in functions for pin in outputs)

    def evaluator(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions[master][pin]
            expression, names = liberty_to_python(text)
            code = compile(f"lambda M, {', '.join(['_'] + names)}: {expression}", text, "eval")
            self.compiled[key] = (eval(code), names)
        return self.compiled[key]


def liberty_to_python(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0
    names = []

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            result = f"(M ^ {factor()})"
        elif token == "(":
            result = f"({expression()})"
            take()
        elif token == "1":
            result = "M"
        elif token == "0":
            result = "0"
        else:
            if token not in names:
                names.append(token)
            result = f"v_{token}"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def xor():
        result = factor()
        while peek() == "^":
            take()
            result = f"({result} ^ {factor()})"
        return result

    def term():
        result = xor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {xor()})"
        return result

    def expression():
        result = term()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {term()})"
        return result

    return expression(), [f"v_{name}" for name in names]


# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------


def plain(name):
    return name.replace("\\", "")


class Netlist:
    def __init__(self):
        self.master = {}
        self.pins = {}
        self.loads = defaultdict(set)
        self.port_direction = {}
        self.port_net = {}
        self.db_name = {}
        self.location = {}

    def connect(self, inst, pin, net):
        self.pins[inst][pin] = net
        self.loads[net].add((inst, pin))

    def driver(self, net, library):
        for inst, pin in self.loads.get(net, ()):
            if inst is None:
                if self.port_direction.get(pin) == "INPUT":
                    return (None, pin)
                continue
            if library.directions.get(self.master[inst], {}).get(pin) == "OUTPUT":
                return (inst, pin)
        return None


def expand_bus(text):
    text = text.strip()
    if text.startswith("{"):
        parts = [part.strip() for part in split_top(text[1:-1])]
        return parts
    return [text]


def split_top(text):
    parts = []
    depth = 0
    current = []
    for char in text:
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
            continue
        depth += char in "{(" and 1 or 0
        depth -= char in "})" and 1 or 0
        current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def read_verilog(path, library):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    netlist = Netlist()
    body = re.search(r"\bmodule\s+\S+\s*\(.*?\)\s*;(.*)\bendmodule", text, flags=re.S).group(1)
    widths = {}
    for statement in re.finditer(r"(\\\S+\s|[^;])*;", body):
        line = statement.group(0).strip()
        match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", line)
        if match:
            direction, high, low, name = match.groups()
            direction = direction.upper()
            if high is None:
                netlist.port_direction[name] = direction
                bits = [name]
            else:
                step = 1 if int(high) >= int(low) else -1
                bits = [f"{name}[{index}]" for index in range(int(low), int(high) + step, step)]
                widths[name] = (int(high), int(low))
            for bit in bits:
                netlist.port_direction[bit] = direction
                netlist.port_net[bit] = bit
                netlist.loads[bit].add((None, bit))
            continue
        if re.match(r"(wire|assign|supply0|supply1)\b", line):
            if line.startswith("assign"):
                sys.exit(f"{path}: assign statements are not read: {line[:80]}")
            continue
        match = re.match(r"([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*;$", line, flags=re.S)
        if not match:
            continue
        master, name, connections = match.groups()
        name = net_name(name)
        netlist.master[name] = master
        netlist.pins[name] = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pin, expression = pin_match.groups()
            if not expression.strip():
                continue
            bits = expand_bus(expression)
            if len(bits) == 1 and not expression.strip().startswith("{"):
                netlist.connect(name, pin, net_name(bits[0]))
            else:
                for index, bit in enumerate(reversed(bits)):
                    netlist.connect(name, f"{pin}[{index}]", net_name(bit))
    return netlist


def read_def(path):
    netlist = Netlist()
    section = None
    current = None
    buffer = []
    reading = False

    def finish_net():
        if current is None:
            return
        text = " ".join(buffer)
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
            if inst == "PIN":
                netlist.loads[current].add((None, plain(pin)))
                netlist.port_net[plain(pin)] = current
            elif inst != "*":
                netlist.connect(plain(inst), plain(pin), current)

    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("PINS"):
                section = "pins"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                if section == "nets":
                    finish_net()
                    current = None
                section = None
                continue
            if section == "components" and line.startswith("    - "):
                words = line.split()
                name = plain(words[1])
                netlist.db_name[name] = words[1]
                netlist.master[name] = words[2]
                netlist.pins[name] = {}
                match = re.search(r"(PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    netlist.location[name] = (int(match.group(2)), int(match.group(3)))
            elif section == "pins" and line.startswith("    - "):
                match = re.match(r"\s+-\s+(\S+)\s+\+\s+NET\s+(\S+).*DIRECTION\s+(\w+)", line)
                if match:
                    netlist.port_direction[plain(match.group(1))] = match.group(3)
            elif section == "nets":
                if line.startswith("    - "):
                    finish_net()
                    words = line.split()
                    current = plain(words[1])
                    netlist.db_name[("net", current)] = words[1]
                    head = line.split(" + ")[0]
                    buffer = [head[head.index(words[1]) + len(words[1]):]]
                    reading = " + " not in line and not line.rstrip().endswith(";")
                elif reading:
                    buffer.append(line.split(" + ")[0].split("+")[0])
                    reading = "+" not in line and not line.rstrip().endswith(";")
    return netlist


# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

WIDTH_BLOCKS = 64
BLOCK = 1024
WIDTH = WIDTH_BLOCKS * BLOCK
MASK = (1 << WIDTH) - 1


class Stimulus:
    """One random word a leaf, by its name, the same in both netlists."""

    def __init__(self, seed):
        self.seed = seed
        self.words = {}

    def word(self, key):
        if key not in self.words:
            generator = random.Random(f"{self.seed}:{key}")
            value = 0
            for block in range(WIDTH_BLOCKS):
                # Blocks of biased bits reach the corners of wide gates
                depth = block % 6
                bits = generator.getrandbits(BLOCK)
                for _ in range(depth):
                    other = generator.getrandbits(BLOCK)
                    bits = bits & other if block % 2 else bits | other
                value |= bits << (block * BLOCK)
            self.words[key] = value
        return self.words[key]


def leaf_key(netlist, library, inst, pin):
    if inst is None:
        return f"port:{pin}"
    master = netlist.master[inst]
    if master in library.sequential or master in library.clock_gates:
        return f"state:{inst}/{pin}"
    return f"out:{inst}/{pin}"


def simulate(netlist, library, stimulus):
    """Value word of every net driven by logic, ports, registers or macros."""
    values = {}
    pending = {}
    waiting = defaultdict(list)
    ready = deque()
    for net in netlist.loads:
        source = netlist.driver(net, library)
        if source is None:
            values[net] = 0
            continue
        inst, pin = source
        if inst is None:
            values[net] = stimulus.word(f"port:{pin}")
            continue
        master = netlist.master[inst]
        if not library.is_combinational(master):
            values[net] = stimulus.word(leaf_key(netlist, library, inst, pin))
    for inst, master in netlist.master.items():
        if not library.is_combinational(master):
            continue
        inputs = [netlist.pins[inst].get(pin) for pin in library.inputs(master)]
        inputs = [net for net in inputs if net is not None]
        pending[inst] = len(inputs)
        for net in inputs:
            waiting[net].append(inst)
        if not inputs:
            ready.append(inst)
    for net in list(values):
        for inst in waiting.get(net, ()):
            pending[inst] -= 1
            if pending[inst] == 0:
                ready.append(inst)
    while ready:
        inst = ready.popleft()
        master = netlist.master[inst]
        for pin in library.outputs(master):
            net = netlist.pins[inst].get(pin)
            if net is None:
                continue
            function, names = library.evaluator(master, pin)
            arguments = [values.get(netlist.pins[inst].get(name[2:]), 0) for name in names]
            values[net] = function(MASK, None, *arguments) & MASK
            for load in waiting.get(net, ()):
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
    return values


# ------------------------------------------------------------------
# Compare points
# ------------------------------------------------------------------


def compare_points(netlist, library, skip_ports):
    """Map of point name to the net that it reads."""
    points = {}
    for inst, master in netlist.master.items():
        pins = netlist.pins[inst]
        if master in library.sequential and "D" in pins:
            points[f"{inst}/D"] = pins["D"]
        elif master in library.clock_gates:
            if "ENA" in pins:
                points[f"{inst}/ENA"] = pins["ENA"]
        elif not library.is_combinational(master):
            for pin in library.inputs(master):
                if pin in pins and pin not in ("clk", "CLK"):
                    points[f"{inst}/{pin}"] = pins[pin]
    for port, direction in netlist.port_direction.items():
        if direction == "OUTPUT" and not any(port.startswith(prefix) for prefix in skip_ports):
            net = netlist.port_net.get(port)
            if net is not None:
                points[f"port:{port}"] = net
    return points


def clock_root(netlist, library, net):
    """Clock gate or port at the root of a clock net, through buffers."""
    for _ in range(64):
        source = netlist.driver(net, library)
        if source is None:
            return None
        inst, pin = source
        if inst is None:
            return f"port:{pin}"
        master = netlist.master[inst]
        if master in library.clock_gates:
            return inst
        inputs = [netlist.pins[inst].get(name) for name in library.inputs(master)]
        inputs = [item for item in inputs if item is not None]
        if len(inputs) != 1:
            return None
        net = inputs[0]
    return None


# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------


def scan_flop_master(master):
    match = re.match(r"DFFHQNx(\d+)_ASAP7_75t_(L|R|SL)$", master)
    if not match:
        sys.exit(f"no scan twin for {master}")
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"


def informative(word):
    ones = bin(word).count("1")
    return 64 <= ones <= WIDTH - 64


def main():
    parser = argparse.ArgumentParser(description="Write the functional patch of a routed layout.")
    parser.add_argument("--golden", required=True, help="netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="DEF of the layout to patch")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--skip-port", action="append", default=[])
    parser.add_argument("--seed", default="fix")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = Library()
    for path in arguments.lef:
        library.read_lef(path)
    for path in arguments.liberty:
        library.read_liberty(path)

    golden = read_verilog(arguments.golden, library)
    layout = read_def(arguments.layout)
    for netlist, label in ((golden, "golden"), (layout, "layout")):
        missing = sorted({m for m in netlist.master.values() if m not in library.directions})
        if missing:
            sys.exit(f"{label} netlist uses cells without a LEF: {missing[:5]}")

    for name in layout.master:
        if name.startswith(arguments.prefix):
            sys.exit(f"prefix {arguments.prefix} matches cell {name} of the layout")

    stimulus = Stimulus(arguments.seed)
    golden_values = simulate(golden, library, stimulus)
    layout_values = simulate(layout, library, stimulus)

    golden_points = compare_points(golden, library, arguments.skip_port)
    layout_points = compare_points(layout, library, arguments.skip_port)

    # ------------------------------------------------------------------
    # Changed points and registers
    # ------------------------------------------------------------------

    golden_registers = {i for i, m in golden.master.items() if m in library.sequential}
    layout_registers = {i for i, m in layout.master.items() if m in library.sequential}
    new_registers = sorted(golden_registers - layout_registers)
    removed_registers = sorted(layout_registers - golden_registers)
    if removed_registers:
        sys.exit(f"the patch removes registers, which this script does not handle: {removed_registers[:5]}")

    golden_gates = {i for i, m in golden.master.items() if m in library.clock_gates}
    layout_gates = {i for i, m in layout.master.items() if m in library.clock_gates}
    if golden_gates != layout_gates:
        sys.exit(f"clock gates differ: {sorted(golden_gates ^ layout_gates)[:5]}")

    for register in sorted(golden_registers & layout_registers):
        golden_root = clock_root(golden, library, golden.pins[register]["CLK"])
        layout_root = clock_root(layout, library, layout.pins[register]["CLK"])
        if golden_root != layout_root:
            sys.exit(f"{register} moves from clock {layout_root} to {golden_root}")

    changed = []
    for point, net in sorted(golden_points.items()):
        if point.split("/")[0] in new_registers:
            changed.append(point)
            continue
        if point not in layout_points:
            sys.exit(f"compare point {point} is missing in the layout")
        if golden_values.get(net, 0) != layout_values.get(layout_points[point], 0):
            changed.append(point)
    extra = sorted(set(layout_points) - set(golden_points))
    if extra:
        sys.exit(f"the layout has compare points that the golden lacks: {extra[:5]}")

    # ------------------------------------------------------------------
    # Nets of the layout by value, for reuse
    # ------------------------------------------------------------------

    # A net is reused only if random values reach every net of its cone.
    # A cone with a near-constant net inside can match on every pattern
    # and still differ, so its logic is copied instead.
    trusted = {}

    def is_trusted(root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in trusted:
                stack.pop()
                continue
            source = layout.driver(net, library)
            if not informative(layout_values.get(net, 0)) or source is None:
                trusted[net] = False
                stack.pop()
                continue
            inst = source[0]
            if inst is None or not library.is_combinational(layout.master[inst]):
                trusted[net] = True
                stack.pop()
                continue
            inputs = [layout.pins[inst].get(pin) for pin in library.inputs(layout.master[inst])]
            inputs = [item for item in inputs if item is not None]
            waiting = [item for item in inputs if item not in trusted]
            if waiting:
                stack.extend(waiting)
                continue
            trusted[net] = all(trusted[item] for item in inputs)
            stack.pop()
        return trusted[root]

    by_value = defaultdict(list)
    for net, value in layout_values.items():
        if not informative(value) or not is_trusted(net):
            continue
        source = layout.driver(net, library)
        if source is None or source[0] is None:
            continue
        master = layout.master[source[0]]
        if master in library.clock_gates or not library.is_combinational(master) and master not in library.sequential:
            continue
        by_value[value].append(net)

    def rank(net):
        inst, _ = layout.driver(net, library)
        master = layout.master[inst]
        weak = master.startswith(("BUF", "HB"))
        return (weak, len(layout.loads[net]), net)

    for value in by_value:
        by_value[value].sort(key=rank)

    # ------------------------------------------------------------------
    # Cones of the changed points
    # ------------------------------------------------------------------

    prefix = arguments.prefix
    new_cells = {}
    new_nets = []
    mapped = {}
    flop_output = {}
    count = [0]

    def name_of(kind):
        count[0] += 1
        return f"{prefix}{kind}{count[0]}"

    for register in new_registers:
        net = name_of("q")
        new_nets.append(net)
        flop_output[register] = net

    def build(net):
        if net in mapped:
            return mapped[net]
        source = golden.driver(net, library)
        if source is None:
            sys.exit(f"golden net {net} has no driver")
        inst, pin = source
        if inst is None:
            result = layout.port_net.get(pin)
            if result is None:
                sys.exit(f"port {pin} has no net in the layout")
        elif golden.master[inst] in library.sequential:
            if inst in flop_output:
                result = flop_output[inst]
            else:
                result = layout.pins[inst].get(pin)
        elif not library.is_combinational(golden.master[inst]):
            result = layout.pins.get(inst, {}).get(pin)
            if result is None:
                sys.exit(f"{inst}/{pin} has no net in the layout")
        else:
            value = golden_values.get(net)
            candidates = by_value.get(value, [])
            if candidates:
                result = candidates[0]
            else:
                master = golden.master[inst]
                cell = name_of("")
                pins = {}
                outputs = {}
                for output in library.outputs(master):
                    output_net = golden.pins[inst].get(output)
                    if output_net is None:
                        continue
                    layout_net = f"{cell}_{output}"
                    new_nets.append(layout_net)
                    outputs[output] = layout_net
                    mapped[output_net] = layout_net
                new_cells[cell] = (master, pins, inst)
                pins.update(outputs)
                for input_pin in library.inputs(master):
                    input_net = golden.pins[inst].get(input_pin)
                    if input_net is not None:
                        pins[input_pin] = build(input_net)
                result = outputs[pin]
        mapped[net] = result
        return result

    reconnects = []
    for point in changed:
        owner, _, pin = point.rpartition("/")
        target = build(golden_points[point])
        if point.startswith("port:"):
            sys.exit(f"output port {point} changes, which this script does not handle")
        if owner in new_registers:
            continue
        reconnects.append((owner, pin, target))

    # ------------------------------------------------------------------
    # New registers
    # ------------------------------------------------------------------

    leaf_nets = defaultdict(set)
    for inst, master in layout.master.items():
        if master in library.sequential and "CLK" in layout.pins[inst]:
            root = clock_root(layout, library, layout.pins[inst]["CLK"])
            leaf_nets[root].add(layout.pins[inst]["CLK"])

    flops = {}
    for register in new_registers:
        master = scan_flop_master(golden.master[register])
        root = clock_root(golden, library, golden.pins[register]["CLK"])
        d_net = build(golden.pins[register]["D"])
        flops[register] = {"master": master, "root": root, "D": d_net, "QN": flop_output[register]}

    # ------------------------------------------------------------------
    # Placement seeds
    # ------------------------------------------------------------------

    location = dict(layout.location)
    net_pins = defaultdict(set)
    for net, loads in layout.loads.items():
        net_pins[net] = {inst for inst, _ in loads if inst is not None}
    removed_pins = defaultdict(set)
    for owner, pin, target in reconnects:
        removed_pins[layout.pins[owner][pin]].add(owner)
        net_pins[target].add(owner)
    for cell, (master, pins, _) in new_cells.items():
        for net in pins.values():
            net_pins[net].add(cell)
    for register, flop in flops.items():
        net_pins[flop["D"]].add(register)
        net_pins[flop["QN"]].add(register)

    movable = list(new_cells) + list(flops)
    neighbours = {name: [] for name in movable}
    for net, insts in net_pins.items():
        members = [inst for inst in insts if inst in neighbours]
        if not members:
            continue
        others = [inst for inst in insts if inst not in removed_pins.get(net, ())]
        # Wide nets say little about where a cell belongs
        if len(others) > 24:
            others = [inst for inst in others if inst in neighbours or inst in members]
        for inst in members:
            neighbours[inst].extend(other for other in others if other != inst)
    fixed = [location[name] for name in layout.location]
    centre = (sum(x for x, _ in fixed) // len(fixed), sum(y for _, y in fixed) // len(fixed))
    for name in movable:
        anchors = [location[other] for other in neighbours[name] if other in location]
        location[name] = tuple(sum(axis) // len(anchors) for axis in zip(*anchors)) if anchors else centre
    for _ in range(40):
        for name in movable:
            points = [location[other] for other in neighbours[name] if other in location]
            if points:
                location[name] = tuple(sum(axis) // len(points) for axis in zip(*points))

    # ------------------------------------------------------------------
    # Clock leaves and scan links of new registers
    # ------------------------------------------------------------------

    def distance(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    scan_links = []
    for register, flop in flops.items():
        candidates = sorted(leaf_nets.get(flop["root"], ()))
        if not candidates:
            sys.exit(f"no leaf of clock {flop['root']} for {register}")

        def leaf_place(net):
            source = layout.driver(net, library)
            return location.get(source[0], centre) if source and source[0] else centre

        leaf = min(candidates, key=lambda net: (distance(leaf_place(net), location[register]), net))
        flop["CLK"] = leaf
        sinks = [inst for inst, pin in layout.loads[leaf]
                 if inst is not None and pin == "CLK" and layout.master[inst] in library.sequential
                 and "SI" in layout.pins[inst]]
        if not sinks:
            sys.exit(f"leaf {leaf} clocks no scan flop")
        after = min(sinks, key=lambda inst: (distance(location[inst], location[register]), inst))
        flop["SI"] = layout.pins[after]["SI"]
        flop["SE"] = layout.pins[after]["SE"]
        flop["next"] = after
        scan_links.append((after, "SI", flop["QN"]))

    # ------------------------------------------------------------------
    # Dead logic
    # ------------------------------------------------------------------

    load_count = {net: len(loads) for net, loads in layout.loads.items()}
    released = set()
    for owner, pin, target in reconnects:
        load_count[layout.pins[owner][pin]] -= 1
        released.add(layout.pins[owner][pin])
    for after, pin, _ in scan_links:
        load_count[layout.pins[after][pin]] -= 1
    for cell, (master, pins, _) in new_cells.items():
        for input_pin in library.inputs(master):
            if input_pin in pins and pins[input_pin] in load_count:
                load_count[pins[input_pin]] += 1
    for owner, pin, target in reconnects:
        if target in load_count:
            load_count[target] += 1
    for flop in flops.values():
        for pin in ("D", "SI", "SE", "CLK"):
            if flop[pin] in load_count:
                load_count[flop[pin]] += 1

    removed = []
    # Only logic that loses its last load goes; cells that were already
    # unloaded in the layout stay as they are.
    queue = deque(sorted(released))
    seen = set()
    while queue:
        net = queue.popleft()
        if load_count.get(net) != 1 or net in seen:
            continue
        source = layout.driver(net, library)
        if source is None or source[0] is None:
            continue
        inst = source[0]
        master = layout.master[inst]
        if not library.is_combinational(master) or inst in seen:
            continue
        outputs = [layout.pins[inst].get(pin) for pin in library.outputs(master)]
        if any(load_count.get(output, 0) > 1 for output in outputs if output is not None):
            continue
        seen.add(inst)
        removed.append(inst)
        for pin in library.inputs(master):
            input_net = layout.pins[inst].get(pin)
            if input_net is None:
                continue
            load_count[input_net] -= 1
            if load_count[input_net] == 1:
                queue.append(input_net)

    # ------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------

    def db_net(net):
        return layout.db_name.get(("net", net), net)

    def db_inst(inst):
        if inst in layout.db_name:
            return layout.db_name[inst]
        return re.sub(r"([\[\]])", r"\\\1", inst)

    with open(arguments.out, "w") as out:
        for net in new_nets:
            out.write(f"net {net}\n")
        for register, flop in flops.items():
            x, y = location[register]
            out.write(f"flop {db_inst(register)} {flop['master']} {x} {y}\n")
        for cell, (master, pins, _) in new_cells.items():
            x, y = location[cell]
            out.write(f"cell {cell} {master} {x} {y}\n")
        for inst in removed:
            out.write(f"remove {db_inst(inst)}\n")
        for register, flop in flops.items():
            for pin in ("D", "QN", "CLK", "SE", "SI"):
                out.write(f"connect {db_inst(register)} {pin} {db_net(flop[pin])}\n")
        for cell, (master, pins, _) in new_cells.items():
            for pin, net in pins.items():
                out.write(f"connect {cell} {pin} {db_net(net)}\n")
        for owner, pin, target in reconnects:
            out.write(f"connect {db_inst(owner)} {pin} {db_net(target)}\n")
        for after, pin, net in scan_links:
            out.write(f"connect {db_inst(after)} {pin} {db_net(net)}\n")

    with open(arguments.report, "w") as report:
        report.write(f"golden   {arguments.golden}\nlayout   {arguments.layout}\n\n")
        report.write(f"{'compare points':<32} {len(golden_points):>8}\n")
        report.write(f"{'changed points':<32} {len(changed):>8}\n")
        report.write(f"{'new registers':<32} {len(new_registers):>8}\n")
        report.write(f"{'cells added':<32} {len(new_cells):>8}\n")
        report.write(f"{'cells removed':<32} {len(removed):>8}\n")
        report.write(f"{'nets reused':<32} {sum(1 for result in mapped.values() if result in layout.loads):>8}\n\n")
        report.write("changed points\n")
        for point in changed:
            report.write(f"  {point}\n")
        report.write("\nnew registers\n")
        for register, flop in flops.items():
            report.write(f"  {register} {flop['master']} clock {flop['root']} leaf {flop['CLK']} "
                         f"scan ahead of {flop['next']}\n")
        report.write("\ncells added\n")
        for cell, (master, pins, origin) in new_cells.items():
            report.write(f"  {cell} {master} from {origin}\n")
        report.write("\ncells removed\n")
        for inst in removed:
            report.write(f"  {inst} {layout.master[inst]}\n")
    print(f"fix_patch: {len(changed)} changed points, {len(new_registers)} new registers, "
          f"{len(new_cells)} cells added, {len(removed)} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
