#!/usr/bin/env python3
# ============================================================================
# eco_cones.py   changed register cones and their layout edit script
# ============================================================================

import argparse
import collections
import json
import os
import random
import re
import subprocess
import sys
import tempfile

SIGNATURE_BITS = 4096
SCAN_PINS = {"SCE", "SCD"}
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text):
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n":
            continue
        yield token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as stream:
        tokens = list(liberty_tokens(stream.read()))
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[position + 2]
            stack[-1].attributes[name] = value.strip('"')
            position += 3
            continue
        if following == "(":
            end = tokens.index(")", position + 2)
            args = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            continue
        position += 1
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.clocks = set()
        self.functions = {}
        self.kind = "comb"
        self.buses = {}
        self.symmetric = []
        self.evaluators = {}


def bus_range(library, bus):
    type_name = bus.attributes.get("bus_type")
    for group in library.children("type"):
        if group.args and group.args[0] == type_name:
            return int(group.attributes["bit_from"]), int(group.attributes["bit_to"])
    raise ValueError(f"bus type {type_name} is not defined")


def read_cells(paths):
    cells = {}
    for path in paths:
        root = parse_liberty(path)
        for library in root.children("library"):
            for group in library.children("cell"):
                cell = Cell(group.args[0])
                pins = []
                for pin in group.children("pin"):
                    pins.append((pin.args[0], pin))
                for bus in group.children("bus"):
                    first, last = bus_range(library, bus)
                    cell.buses[bus.args[0]] = (first, last)
                    step = -1 if first > last else 1
                    for index in range(first, last + step, step):
                        pins.append((f"{bus.args[0]}[{index}]", bus))
                for name, pin in pins:
                    direction = pin.attributes.get("direction")
                    if direction == "input":
                        cell.inputs.append(name)
                    elif direction in ("output", "inout"):
                        cell.outputs.append(name)
                    if pin.attributes.get("clock") == "true":
                        cell.clocks.add(name)
                    if direction == "output" and "function" in pin.attributes:
                        cell.functions[name] = pin.attributes["function"]
                if group.attributes.get("clock_gating_integrated_cell"):
                    cell.kind = "gate"
                elif group.children("ff") or group.children("latch") or group.children("statetable"):
                    cell.kind = "register"
                elif (group.attributes.get("pad_cell") == "true" or group.children("memory")
                      or set(cell.functions) != set(cell.outputs) or not cell.outputs):
                    cell.kind = "box"
                else:
                    for output, function in cell.functions.items():
                        cell.evaluators[output] = compile_function(function, cell.inputs)
                    if all(function.strip() in ("0", "1") for function in cell.functions.values()):
                        cell.kind = "tie"
                    elif len(cell.outputs) == 1 and cell.functions[cell.outputs[0]].strip() in cell.inputs:
                        cell.kind = "buffer"
                    cell.symmetric = symmetric_groups(cell)
                cells[cell.name] = cell
    return cells


# Liberty functions: ! and ' negate, ^ binds tighter than & (or * or a
# blank), which binds tighter than | (or +)
def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'^&*|+()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_and()
        while peek() in ("|", "+"):
            take()
            left = f"({left} | {parse_and()})"
        return left

    def parse_and():
        left = parse_xor()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", ")", "^")):
            if peek() in ("&", "*"):
                take()
            left = f"({left} & {parse_xor()})"
        return left

    def parse_xor():
        left = parse_unary()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            return f"(~{parse_unary()} & mask)"
        token = take()
        if token == "(":
            value = parse_or()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "mask"
        else:
            value = f"values[{inputs.index(token)}]"
        while peek() == "'":
            take()
            value = f"(~{value} & mask)"
        return value

    body = parse_or()
    return eval(f"lambda values, mask: {body}")


# Input pins that can swap with each other without changing the function
def symmetric_groups(cell):
    count = len(cell.inputs)
    if count < 2 or count > 8:
        return []
    rows = 1 << count
    columns = [sum(((row >> index) & 1) << row for row in range(rows)) for index in range(count)]
    mask = (1 << rows) - 1
    tables = {output: evaluate(columns, mask) for output, evaluate in cell.evaluators.items()}
    groups = []
    placed = set()
    for first in range(count):
        if first in placed:
            continue
        group = [first]
        for second in range(first + 1, count):
            if second in placed:
                continue
            swapped = list(columns)
            swapped[first], swapped[second] = swapped[second], swapped[first]
            if all(evaluate(swapped, mask) == tables[output] for output, evaluate in cell.evaluators.items()):
                group.append(second)
        if len(group) > 1:
            placed.update(group)
            groups.append([cell.inputs[index] for index in group])
    return groups


# ============================================================================
# Netlists
# ============================================================================

VERILOG_TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{},;.:=]", re.S)


# Blanks match nothing and are passed over; comments are dropped
def verilog_tokens(text):
    return [token for token in VERILOG_TOKEN.findall(text) if token[0] != "/"]


def plain_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.by_register = {}
        self.read(path)
        for name, (cell_name, pins) in self.instances.items():
            self.by_register.setdefault(register_name(name), name)
            cell = cells[cell_name]
            for pin, net in pins.items():
                if pin in cell.outputs:
                    if net in self.drivers:
                        raise ValueError(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                elif pin in cell.inputs and cell.outputs:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.drivers.setdefault(port, ("", port))
        for port in self.outputs:
            self.loads[port].append(("", port))

    def read(self, path):
        with open(path) as stream:
            tokens = list(verilog_tokens(stream.read()))
        position = 0
        ranges = {}

        def expression(start):
            token = tokens[start]
            if token == "{":
                items = []
                position = start + 1
                while tokens[position] != "}":
                    more, position = expression(position)
                    items.extend(more)
                    if tokens[position] == ",":
                        position += 1
                return items, position + 1
            if "'" in token:
                value = int(re.sub(r"[^0-9a-fA-F]", "", token.split("'")[1][1:]) or "0",
                            {"b": 2, "h": 16, "d": 10, "o": 8}[token.split("'")[1][0].lower()])
                width = int(token.split("'")[0])
                return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))], start + 1
            name = plain_name(token)
            if start + 1 < len(tokens) and tokens[start + 1] == "[":
                index = int(tokens[start + 2])
                return [f"{name}[{index}]"], start + 4
            if name in ranges:
                first, last = ranges[name]
                step = -1 if first > last else 1
                return [f"{name}[{bit}]" for bit in range(first, last + step, step)], start + 1
            return [name], start + 1

        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                position = tokens.index(";", position) + 1
            elif token in ("input", "output", "inout", "wire"):
                position += 1
                span = None
                if tokens[position] == "[":
                    span = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = plain_name(tokens[position])
                        bits = [name]
                        if span:
                            ranges[name] = span
                            step = -1 if span[0] > span[1] else 1
                            bits = [f"{name}[{bit}]" for bit in range(span[0], span[1] + step, step)]
                        if token == "input":
                            self.inputs.extend(bits)
                        elif token in ("output", "inout"):
                            self.outputs.extend(bits)
                    position += 1
                position += 1
            elif token in ("endmodule", "assign"):
                if token == "assign":
                    raise ValueError(f"{path}: assign statements are not read")
                position += 1
            else:
                cell_name = token
                instance = plain_name(tokens[position + 1])
                if cell_name not in self.cells:
                    raise ValueError(f"{path}: cell {cell_name} of {instance} is in no Liberty file")
                cell = self.cells[cell_name]
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = tokens[position + 1]
                    if tokens[position + 3] == ")":
                        position += 4
                        continue
                    nets, position = expression(position + 3)
                    position += 1
                    if pin in cell.buses:
                        first, last = cell.buses[pin]
                        step = -1 if first > last else 1
                        bits = list(range(first, last + step, step))
                        if len(bits) != len(nets):
                            raise ValueError(f"{path}: {instance}.{pin} has {len(nets)} bits, not {len(bits)}")
                        for bit, net in zip(bits, nets):
                            pins[f"{pin}[{bit}]"] = net
                    else:
                        pins[pin] = nets[0]
                position += 2
                self.instances[instance] = (cell_name, pins)


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


# ============================================================================
# Canonical forms
# ============================================================================

class Canon:
    """Structural keys and simulation signatures shared by all netlists"""

    def __init__(self):
        self.keys = {}
        self.mask = (1 << SIGNATURE_BITS) - 1

    def intern(self, key):
        return self.keys.setdefault(key, len(self.keys))

    def by_id(self):
        return {identity: key for key, identity in self.keys.items()}

    def leaf_signature(self, key):
        return random.Random(repr(key)).getrandbits(SIGNATURE_BITS)


class Forms:
    """Structural key and signature of every net of one netlist"""

    def __init__(self, netlist, canon):
        self.netlist = netlist
        self.canon = canon
        self.structure = {}
        self.signature = {}

    def leaf(self, net):
        if net.startswith("1'b"):
            return ("constant", net[3])
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ("open", net)
        instance, pin = driver
        if instance == "":
            return ("port", pin)
        cell = self.netlist.cells[self.netlist.instances[instance][0]]
        if cell.kind in ("comb", "buffer", "tie"):
            return None
        return ("output", register_name(instance), pin)

    def constant(self, net):
        """Value of a net that a literal or a tie cell sets, through buffers"""
        while True:
            if net.startswith("1'b"):
                return net[3]
            driver = self.netlist.drivers.get(net)
            if driver is None or driver[0] == "":
                return None
            instance, pin, cell, pins = self.fanin(net)
            if cell.kind == "tie":
                return cell.functions[pin].strip()
            if cell.kind != "buffer":
                return None
            net = pins.get(cell.inputs[0], "open")

    def fanin(self, net):
        instance, pin = self.netlist.drivers[net]
        cell_name, pins = self.netlist.instances[instance]
        return instance, pin, self.netlist.cells[cell_name], pins

    def compute(self, root):
        if root in self.structure:
            return
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            if net in self.structure:
                continue
            leaf = self.leaf(net)
            if leaf is not None:
                self.structure[net] = self.canon.intern(leaf)
                if leaf[0] == "constant":
                    self.signature[net] = self.canon.mask if leaf[1] == "1" else 0
                else:
                    self.signature[net] = self.canon.leaf_signature(leaf)
                continue
            instance, pin, cell, pins = self.fanin(net)
            inputs = [pins.get(name, "open") for name in cell.inputs]
            if not expanded:
                stack.append((net, True))
                for source in inputs:
                    if source not in self.structure:
                        stack.append((source, False))
                continue
            if cell.kind == "buffer":
                source = inputs[0]
                self.structure[net] = self.structure[source]
                self.signature[net] = self.signature[source]
                continue
            keys = [self.structure[source] for source in inputs]
            for group in cell.symmetric:
                slots = [cell.inputs.index(name) for name in group]
                for slot, key in zip(slots, sorted(keys[slot] for slot in slots)):
                    keys[slot] = key
            key = ("gate", cell.functions[pin], tuple(cell.inputs), tuple(keys))
            self.structure[net] = self.canon.intern(key)
            values = [self.signature[source] for source in inputs]
            self.signature[net] = cell.evaluators[pin](values, self.canon.mask)


# ============================================================================
# Proof of pins whose cones differ in form alone
# ============================================================================

def truth_rows(function, inputs, cache={}):
    if (function, inputs) not in cache:
        count = len(inputs)
        evaluate = compile_function(function, list(inputs))
        rows = []
        for row in range(1 << count):
            values = [(row >> index) & 1 for index in range(count)]
            if evaluate(values, 1) & 1:
                rows.append("".join(str(value) for value in values))
        cache[(function, inputs)] = rows
    return cache[(function, inputs)]


def write_miter(by_id, pairs, path):
    """BLIF of both cones of every pair over their shared leaves, with one
    output a pair that is 1 where the two differ"""
    needed = set()
    stack = [identity for pair in pairs for identity in pair]
    while stack:
        identity = stack.pop()
        if identity in needed:
            continue
        needed.add(identity)
        key = by_id[identity]
        if key[0] == "gate":
            stack.extend(key[3])
    leaves = sorted(identity for identity in needed
                    if by_id[identity][0] in ("output", "port", "open"))
    with open(path, "w") as stream:
        stream.write(".model miter\n")
        stream.write(".inputs " + " ".join(f"k{identity}" for identity in leaves) + "\n")
        stream.write(".outputs " + " ".join(f"m{index}" for index in range(len(pairs))) + "\n")
        for identity in sorted(needed):
            key = by_id[identity]
            if key[0] == "constant":
                stream.write(f".names k{identity}\n" + ("1\n" if key[1] == "1" else ""))
            elif key[0] == "gate":
                _, function, inputs, sources = key
                names = []
                for position, source in enumerate(sources):
                    name = f"k{source}"
                    if name in names:
                        name = f"k{identity}_{position}"
                        stream.write(f".names k{source} {name}\n1 1\n")
                    names.append(name)
                stream.write(f".names {' '.join(names)} k{identity}\n")
                for row in truth_rows(function, inputs):
                    stream.write(f"{row} 1\n" if row else "1\n")
        for index, (first, second) in enumerate(pairs):
            stream.write(f".names k{first} k{second} m{index}\n10 1\n01 1\n")
        stream.write(".end\n")


def abc(command, folder):
    environment = dict(os.environ, TERM="xterm", TMPDIR="/tmp")
    result = subprocess.run(["yosys-abc", "-c", command], cwd=folder, env=environment,
                            capture_output=True, text=True, timeout=7200)
    if result.returncode != 0:
        raise RuntimeError(f"yosys-abc failed: {result.stderr.strip() or result.stdout[-2000:]}")
    return result.stdout


def constant_outputs(path):
    """Outputs of a BLIF file that ABC wrote as constant 0"""
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    outputs = []
    constant = {}
    block = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == ".outputs":
            outputs.extend(words[1:])
        elif words[0] == ".names":
            block = words[-1] if len(words) == 2 else None
            if block is not None:
                constant[block] = True
        elif block is not None and words == ["1"]:
            constant[block] = False
    return outputs, {name for name in outputs if constant.get(name, False)}


def prove(canon, pairs, conflicts):
    """Proves each pair equal or different: FRAIG sweeping of all pairs at
    once, then SAT on the miter of each pair that it leaves. Returns equal,
    different or undecided for each pair."""
    if not pairs:
        return []
    verdicts = ["equal"] * len(pairs)
    by_id = canon.by_id()
    with tempfile.TemporaryDirectory() as folder:
        write_miter(by_id, pairs, os.path.join(folder, "miter.blif"))
        abc("read_blif miter.blif; strash; fraig; write_blif swept.blif", folder)
        outputs, proved = constant_outputs(os.path.join(folder, "swept.blif"))
        left = [int(name[1:]) for name in outputs if name not in proved]
        commands = []
        for index in left:
            write_miter(by_id, [pairs[index]], os.path.join(folder, f"pair{index}.blif"))
            commands.append(f"read_blif pair{index}.blif; strash; fraig; sat -C {conflicts}")
        if commands:
            answers = re.findall(r"^(SATISFIABLE|UNSATISFIABLE|UNDECIDED)", abc("; ".join(commands), folder), re.M)
            if len(answers) != len(left):
                raise RuntimeError(f"yosys-abc answered {len(answers)} of {len(left)} pairs")
            for index, answer in zip(left, answers):
                verdicts[index] = {"SATISFIABLE": "different", "UNSATISFIABLE": "equal"}.get(answer, "undecided")
    return verdicts


# ============================================================================
# Endpoints
# ============================================================================

MUX = ("(!S*A0)+(S*A1)", ("A0", "A1", "S"))
AND = ("(A*B)", ("A", "B"))


def next_state(netlist, forms, instance):
    """Clock gates in front of a register, and the structural key and
    signature of its next state with their enables taken as a load enable"""
    cell_name, pins = netlist.instances[instance]
    cell = netlist.cells[cell_name]
    forms.compute(pins["D"])
    state = (forms.structure[pins["D"]], forms.signature[pins["D"]])
    gates = set()
    enable = None
    net = pins.get(next(iter(cell.clocks)))
    while net in netlist.drivers and netlist.drivers[net][0]:
        driver, _ = netlist.drivers[net]
        driver_cell = netlist.cells[netlist.instances[driver][0]]
        driver_pins = netlist.instances[driver][1]
        if driver_cell.kind == "buffer":
            net = driver_pins[driver_cell.inputs[0]]
            continue
        if driver_cell.kind != "gate":
            break
        gates.add(register_name(driver))
        for pin in driver_cell.inputs:
            if pin not in driver_cell.clocks and pin not in SCAN_PINS:
                forms.compute(driver_pins[pin])
                term = (forms.structure[driver_pins[pin]], forms.signature[driver_pins[pin]])
                if enable is None:
                    enable = term
                else:
                    enable = (forms.canon.intern(("gate", *AND, (enable[0], term[0]))), enable[1] & term[1])
        net = driver_pins[next(iter(driver_cell.clocks))]
    if enable is None:
        return gates, state
    leaf = ("output", register_name(instance), "Q")
    hold = (forms.canon.intern(leaf), forms.canon.leaf_signature(leaf))
    mask = forms.canon.mask
    key = forms.canon.intern(("gate", *MUX, (hold[0], state[0], enable[0])))
    return gates, (key, (hold[1] & ~enable[1] & mask) | (state[1] & enable[1]))


def endpoints(netlist):
    """Input pins of registers, clock gates, macros and pads, and the output
    ports, keyed by register name and pin"""
    points = {}
    clocks = {}
    for instance, (cell_name, pins) in netlist.instances.items():
        cell = netlist.cells[cell_name]
        if cell.kind in ("comb", "buffer", "tie"):
            continue
        for pin in cell.inputs:
            if pin in SCAN_PINS or pin not in pins:
                continue
            target = clocks if pin in cell.clocks else points
            target[(register_name(instance), pin)] = pins[pin]
    for port in netlist.outputs:
        points[("", port)] = port
    return points, clocks


def point_name(point):
    instance, pin = point
    return f"{instance}/{pin}" if instance else pin


def read_equivalence(path):
    """Registers named by the equivalence of the two RTL versions: a list,
    one a line, or the checker's JSON report"""
    with open(path) as stream:
        text = stream.read()
    names = set()
    if text.lstrip().startswith("{"):
        report = json.loads(text)
        diagnosis = report.get("diagnosis", {})
        failing = diagnosis.get("failing", [])
        if diagnosis.get("failing_found", len(failing)) > len(failing):
            raise ValueError(f"{path} lists {len(failing)} of {diagnosis['failing_found']} points that differ")
        for entry in failing:
            names.add(entry.get("candidate") or entry.get("golden"))
    else:
        for line in text.splitlines():
            line = line.split("#")[0].strip()
            if line:
                names.add(line)
    return {register_name(name.split(":")[0].split("/")[0]) for name in names}


# ============================================================================
# Cones and the edit script
# ============================================================================

class Edit:
    def __init__(self, patched, patched_forms, layout, layout_forms, prefix):
        self.patched = patched
        self.forms = patched_forms
        self.layout = layout
        self.layout_forms = layout_forms
        self.prefix = prefix
        self.reuse = {}
        self.reuse_buffered = {}
        self.cells = []
        self.nets = {}
        self.connections = []
        self.cone_cells = collections.Counter()
        self.reused_nets = set()
        self.ties = 0
        self.tie_cells = {}
        for cell in sorted(patched.cells.values(), key=lambda cell: cell.name):
            if cell.kind == "tie":
                for pin, function in cell.functions.items():
                    self.tie_cells.setdefault(function.strip(), (cell.name, pin))

        # Layout nets by structure, where a logic gate drives them ahead of
        # a buffer. Constants are never taken from the layout, whose tie
        # cells each serve nearby loads only.
        for net, driver in layout.drivers.items():
            if layout_forms.constant(net) is not None:
                continue
            layout_forms.compute(net)
            key = layout_forms.structure[net]
            buffered = driver[0] != "" and layout.cells[layout.instances[driver[0]][0]].kind == "buffer"
            if key not in self.reuse or (self.reuse_buffered[key] and not buffered):
                self.reuse[key] = net
                self.reuse_buffered[key] = buffered

    def layout_net(self, net):
        """Layout net for a patched net that the layout already holds"""
        if net.startswith("1'b"):
            return None
        leaf = self.forms.leaf(net)
        key = self.forms.structure[net]
        if leaf is not None and leaf[0] == "output":
            instance = self.layout.by_register.get(leaf[1])
            if instance is None:
                return None
            return ("pin", instance, leaf[2])
        if leaf is not None and leaf[0] == "port":
            return ("port", leaf[1])
        if key in self.reuse:
            return ("net", self.reuse[key])
        return None

    def source(self, net):
        """Tcl expression of the layout net that carries a patched net,
        creating the cells of its cone where the layout lacks it"""
        if net in self.nets:
            return self.nets[net]
        found = self.layout_net(net)
        if found is not None:
            kind = found[0]
            if kind == "pin":
                expression = f"[eco_pin_net {{{found[1]}}} {found[2]}]"
            elif kind == "port":
                expression = f"[eco_port_net {{{found[1]}}}]"
            else:
                expression = f"[eco_net {{{found[1]}}}]"
                self.reused_nets.add(found[1])
            self.nets[net] = expression
            return expression
        if net.startswith("1'b"):
            return None
        leaf = self.forms.leaf(net)
        if leaf is not None:
            raise ValueError(f"no layout net carries {net} ({leaf})")
        instance, pin, cell, pins = self.forms.fanin(net)
        if cell.kind == "buffer":
            expression = self.source(pins[cell.inputs[0]])
            self.nets[net] = expression
            return expression
        index = len(self.cells)
        name = f"{self.prefix}cell_{index}"
        net_name = f"{self.prefix}net_{index}"
        expression = f"[eco_net {{{net_name}}}]"
        self.nets[net] = expression
        self.cells.append((name, cell.name, pin, net_name))
        self.cone_cells[cell.name] += 1
        for input_pin in cell.inputs:
            source_net = pins.get(input_pin)
            if source_net is None:
                continue
            self.connections.append((name, input_pin, self.constant_or_source(source_net)))
        return expression

    # Every constant input gets a tie cell of its own beside its load
    def constant_or_source(self, net):
        value = self.forms.constant(net)
        if value is None:
            return self.source(net)
        index = len(self.cells)
        name = f"{self.prefix}cell_{index}"
        net_name = f"{self.prefix}net_{index}"
        if value not in self.tie_cells:
            raise ValueError(f"no Liberty cell ties a net to {value}")
        master, pin_name = self.tie_cells[value]
        self.cells.append((name, master, pin_name, net_name))
        self.cone_cells[master] += 1
        self.ties += 1
        return f"[eco_net {{{net_name}}}]"


def dead_cells(layout, rewired, reused):
    """Layout cells left without loads once the changed pins are rewired"""
    loads = {net: set(items) for net, items in layout.loads.items()}
    for instance, pin, net in rewired:
        loads.get(net, set()).discard((instance, pin))
    dead = set()
    queue = [net for _, _, net in rewired]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in reused:
            continue
        driver = layout.drivers.get(net)
        if driver is None or driver[0] == "" or driver[0] in dead:
            continue
        instance = driver[0]
        cell_name, pins = layout.instances[instance]
        cell = layout.cells[cell_name]
        if cell.kind not in ("comb", "buffer", "tie"):
            continue
        if any(loads.get(pins[pin]) or pins[pin] in reused for pin in cell.outputs if pin in pins):
            continue
        dead.add(instance)
        for pin in cell.inputs:
            if pin in pins:
                loads.get(pins[pin], set()).discard((instance, pin))
                queue.append(pins[pin])
    return dead


# ============================================================================
# Main
# ============================================================================

def main():
    # Cones are followed gate by gate, as deep as the logic
    sys.setrecursionlimit(20000)

    parser = argparse.ArgumentParser(description="Finds the registers whose next state the patch changes "
                                     "and writes the layout edits that give them their new cones.")
    parser.add_argument("--release", required=True, help="synthesized netlist of the release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the release layout")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--equivalence", help="registers that the RTL equivalence finds different")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--conflicts", type=int, default=20000, help="SAT conflict limit of one pin")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_cells(args.liberty)
    release = Netlist(args.release, cells)
    patched = Netlist(args.patched, cells)
    layout = Netlist(args.layout, cells)
    canon = Canon()
    release_forms = Forms(release, canon)
    patched_forms = Forms(patched, canon)
    layout_forms = Forms(layout, canon)

    # Compare every endpoint of the two netlists
    release_points, release_clocks = endpoints(release)
    patched_points, patched_clocks = endpoints(patched)
    changed = []
    restructured = []
    added = []
    removed = sorted(point for point in release_points if point not in patched_points)
    for point, net in sorted(patched_points.items()):
        patched_forms.compute(net)
        if point not in release_points:
            added.append(point)
            continue
        release_forms.compute(release_points[point])
        if patched_forms.structure[net] == release_forms.structure[release_points[point]]:
            continue
        if patched_forms.signature[net] != release_forms.signature[release_points[point]]:
            changed.append(point)
        else:
            restructured.append(point)

    # Clocks stay as they are: the ECO builds no clock tree
    clock_changes = []
    clock_pairs = []
    for point, net in sorted(patched_clocks.items()):
        patched_forms.compute(net)
        if point not in release_clocks:
            continue
        release_forms.compute(release_clocks[point])
        if patched_forms.signature[net] != release_forms.signature[release_clocks[point]]:
            clock_changes.append(point)
        elif patched_forms.structure[net] != release_forms.structure[release_clocks[point]]:
            clock_pairs.append(point)

    # Random patterns miss a change that needs a rare input, such as one
    # register address, so every pin whose cone differs in form alone is
    # proved
    pairs = [(release_forms.structure[release_points[point]], patched_forms.structure[patched_points[point]])
             for point in restructured]
    pairs += [(release_forms.structure[release_clocks[point]], patched_forms.structure[patched_clocks[point]])
              for point in clock_pairs]
    # A pin that SAT leaves undecided is taken as changed, unless the
    # equivalence of the two RTL versions, which proves every register
    # that it does not list, leaves its register out
    listed = read_equivalence(args.equivalence) if args.equivalence else None
    verdicts = prove(canon, pairs, args.conflicts)
    undecided = []
    proved = []
    for point, verdict in zip(restructured + clock_pairs, verdicts):
        clock = point in patched_clocks and point not in patched_points
        if verdict == "undecided":
            undecided.append(point)
            if listed is not None and point[0] not in listed:
                verdict = "equal"
        if verdict == "equal":
            proved.append(point)
            continue
        if clock:
            clock_changes.append(point)
        else:
            changed.append(point)
    restructured = [point for point in proved if point in patched_points]
    changed.sort()

    # A register behind a clock gate whose enable changed loads at other
    # times. The equivalence takes each gate for the load enable of its
    # registers, so such a register counts as changed where its enable and
    # data together give another next state.
    gates = {point[0] for point in changed
             if point[0] in patched.by_register
             and cells[patched.instances[patched.by_register[point[0]]][0]].kind == "gate"}
    gated = []
    gate_pairs = []
    for instance, (cell_name, pins) in sorted(patched.instances.items()):
        name = register_name(instance)
        if cells[cell_name].kind != "register" or name not in release.by_register:
            continue
        patched_gates, patched_state = next_state(patched, patched_forms, instance)
        if not gates & patched_gates or ((name, "D") in changed):
            continue
        release_gates, release_state = next_state(release, release_forms, release.by_register[name])
        if patched_state[0] == release_state[0]:
            continue
        if patched_state[1] != release_state[1]:
            gated.append(name)
        else:
            gate_pairs.append((name, release_state[0], patched_state[0]))
    for (name, *_), verdict in zip(gate_pairs, prove(canon, [pair[1:] for pair in gate_pairs], args.conflicts)):
        if verdict == "undecided":
            undecided.append((name, "enable"))
            if listed is not None and name not in listed:
                verdict = "equal"
        if verdict != "equal":
            gated.append(name)
    gated.sort()

    release_registers = {register_name(name) for name in release.instances}
    new_instances = sorted({register_name(name) for name in patched.instances
                            if register_name(name) not in release_registers
                            and cells[patched.instances[name][0]].kind not in ("comb", "buffer", "tie")})
    unsupported = [name for name in new_instances
                   if cells[patched.instances[patched.by_register[name]][0]].kind != "register"]
    failures = []
    if clock_changes:
        failures.append(f"the clock of {len(clock_changes)} pins changes, first {point_name(clock_changes[0])}")
    if unsupported:
        failures.append(f"{len(unsupported)} new clock gates, macros or pads, first {unsupported[0]}")
    if any(point[0] == "" for point in changed + added):
        failures.append("an output port changes")

    # The equivalence of the two RTL versions should fail at exactly the
    # registers found here
    changed_registers = sorted({point[0] for point in changed})
    comparison = "no equivalence list given, so the changed registers were not compared"
    if listed is not None:
        found = {name for name in changed_registers if name not in gates} | set(new_instances) | set(gated)
        only_here = sorted(found - listed)
        only_there = sorted(listed - found)
        comparison = f"equivalence list {args.equivalence}: {len(listed)} registers, " \
                     f"{len(only_here)} found here only, {len(only_there)} listed there only"
        for name in only_here[:20]:
            comparison += f"\n  found here only   {name}"
        for name in only_there[:20]:
            comparison += f"\n  listed there only {name}"
        if only_here or only_there:
            failures.append("the changed registers differ from the equivalence list")

    # Cones of the changed pins and of the pins of added registers
    edit = Edit(patched, patched_forms, layout, layout_forms, args.prefix)
    rewired = []
    register_edits = []
    for name in new_instances:
        instance = patched.by_register[name]
        cell_name, pins = patched.instances[instance]
        cell = cells[cell_name]
        sibling = None
        clock_pin = next(iter(cell.clocks))
        for load, pin in patched.loads.get(pins[clock_pin], []):
            if register_name(load) in layout.by_register and load != instance:
                sibling = (layout.by_register[register_name(load)], pin)
                break
        if sibling is None:
            failures.append(f"added register {instance} shares its clock with no register of the layout")
            continue
        register_edits.append(f"eco_add_register {{{instance}}} {cell_name} {clock_pin} {{{sibling[0]}}} {sibling[1]}")
        for pin in cell.outputs:
            if pin in pins:
                edit.nets[pins[pin]] = f"[eco_pin_net {{{instance}}} {pin}]"
    points = sorted(changed) + [(name, pin) for name in new_instances
                                for pin, _ in sorted(patched.instances[patched.by_register[name]][1].items())
                                if pin in cells[patched.instances[patched.by_register[name]][0]].inputs
                                and pin not in cells[patched.instances[patched.by_register[name]][0]].clocks]
    targets = []
    for point in points:
        instance = layout.by_register.get(point[0], patched.by_register.get(point[0]))
        net = patched_points[point]
        expression = edit.constant_or_source(net)
        targets.append((instance, point[1], expression))
        if point[0] in layout.by_register:
            old = layout.instances[instance][1].get(point[1])
            if old is not None:
                rewired.append((instance, point[1], old))

    dead = dead_cells(layout, rewired, edit.reused_nets)
    dead_types = collections.Counter(layout.instances[name][0] for name in dead)

    # Edit script, read by the import stage, and only where every check
    # passed, so that make never takes a failed run for a finished one
    if os.path.exists(args.tcl):
        os.remove(args.tcl)
    with open(args.tcl + ".part", "w") as stream:
        stream.write("# Edits of the functional ECO, written by eco_cones.py\n\n")
        stream.write(f"set eco_prefix {args.prefix}\n")
        stream.write(f"set eco_expected_dead {len(dead)}\n\n")
        for edit_line in register_edits:
            stream.write(edit_line + "\n")
        for name, master, pin, net_name in edit.cells:
            stream.write(f"eco_add_cell {name} {master} {pin} {net_name}\n")
        for name, pin, expression in edit.connections:
            stream.write(f"eco_connect {name} {pin} {expression}\n")
        for instance, pin, expression in targets:
            stream.write(f"eco_rewire {{{instance}}} {pin} {expression}\n")

    # Report
    with open(args.report, "w") as stream:
        def line(text=""):
            stream.write(text + "\n")
        line(f"release netlist  {args.release}")
        line(f"patched netlist  {args.patched}")
        line(f"layout netlist   {args.layout}")
        line()
        line("Endpoints of the patched netlist against the release")
        line(f"  {'endpoints compared':<40} {len(patched_points) - len(added):>8}")
        line(f"  {'changed function':<40} {len(changed):>8}")
        line(f"  {'undecided by SAT':<40} {len(undecided):>8}")
        line(f"  {'other structure, proved equal':<40} {len(restructured):>8}")
        line(f"  {'added':<40} {len(added):>8}")
        line(f"  {'removed':<40} {len(removed):>8}")
        line(f"  {'clock pins changed':<40} {len(clock_changes):>8}")
        line()
        line(f"Changed pins ({len(changed)}) of {len(changed_registers)} registers, clock gates, macros and pads")
        for point in changed:
            line(f"  {point_name(point)}")
        line()
        line(f"Registers whose next state changed behind a clock gate ({len(gated)})")
        for name in sorted(gated):
            line(f"  {name}")
        line()
        line(f"Pins that SAT left undecided ({len(undecided)})")
        for point in undecided:
            line(f"  {point_name(point)}")
        line()
        line(f"Added registers, not on a scan chain ({len(new_instances)})")
        for name in new_instances:
            line(f"  {name}")
        line()
        line(f"Removed endpoints, left in the layout ({len(removed)})")
        for point in removed[:50]:
            line(f"  {point_name(point)}")
        line()
        line(comparison)
        line()
        line(f"Cone cells to add ({len(edit.cells)}, of them {edit.ties} tie cells), "
             f"layout nets taken as cone inputs {len(edit.reused_nets)}")
        for name, count in sorted(edit.cone_cells.items()):
            line(f"  {name:<24} {count:>6}")
        line()
        line(f"Cells expected dead ({len(dead)})")
        for name, count in sorted(dead_types.items()):
            line(f"  {name:<24} {count:>6}")
        line()
        line(f"Names of the cells expected dead ({len(dead)})")
        for name in sorted(dead):
            line(f"  {name}")
        line()
        for failure in failures:
            line(f"FAIL: {failure}")
        line("eco_cones: " + ("FAIL" if failures else "PASS") +
             f", {len(changed)} changed pins, {len(gated)} registers behind changed clock gates, "
             f"{len(new_instances)} registers added, {len(edit.cells)} cells to add, {len(dead)} expected dead")
    if failures:
        os.remove(args.tcl + ".part")
    else:
        os.replace(args.tcl + ".part", args.tcl)
    with open(args.report) as stream:
        text = stream.read()
    print(text[text.find("Endpoints"):text.find("Changed pins")].rstrip())
    print(text.strip().splitlines()[-1])
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
