#!/usr/bin/env python3
"""Functional ECO cones"""

import argparse
import fnmatch
import glob
import gzip
import random
import re
import sys
from collections import defaultdict

# Cones with at most this many leaves are compared over every input pattern
EXHAUSTIVE_LEAVES = 22
RANDOM_PATTERNS = 4096
NEW_PREFIX = "eco_"


class EcoError(Exception):
    pass


def log(message):
    print(f"eco_cones: {message}", flush=True)


# Liberty and LEF views

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def parse_function(text):
    """Parse a Liberty function into nested tuples: ('var', name), ('const', v), ('not', x), ('and'|'or'|'xor', x, y)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise EcoError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise EcoError(f"unread function {text}")
    return tree


def evaluate_tree(tree, values, ones):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return ones if tree[1] else 0
    if kind == "not":
        return ones ^ evaluate_tree(tree[1], values, ones)
    left = evaluate_tree(tree[1], values, ones)
    right = evaluate_tree(tree[2], values, ones)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def variable_patterns(count):
    """Bit-parallel patterns that enumerate every assignment of count variables."""
    width = 1 << count
    patterns = []
    for index in range(count):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        period = 2 * block
        while period < width:
            pattern |= pattern << period
            period *= 2
        patterns.append(pattern)
    return patterns, (1 << width) - 1


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.sequential = False
        self.macro = False
        self.tables = {}
        self.groups = {}

    def inputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "input")

    def outputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "output")

    def prepare(self):
        """Truth tables over the inputs in name order, and the groups of inputs that may swap."""
        if self.sequential or self.macro:
            return
        inputs = self.inputs()
        if len(inputs) > 10:
            raise EcoError(f"cell {self.name} has {len(inputs)} inputs")
        patterns, ones = variable_patterns(len(inputs))
        values = dict(zip(inputs, patterns))
        for pin, function in self.functions.items():
            table = evaluate_tree(parse_function(function), values, ones)
            self.tables[pin] = table
            group_of = list(range(len(inputs)))
            for first in range(len(inputs)):
                for second in range(first + 1, len(inputs)):
                    if group_of[second] != second:
                        continue
                    swapped = dict(values)
                    swapped[inputs[first]], swapped[inputs[second]] = values[inputs[second]], values[inputs[first]]
                    if evaluate_tree(parse_function(function), swapped, ones) == table:
                        group_of[second] = group_of[first]
            self.groups[pin] = tuple(group_of)


class Library:
    def __init__(self):
        self.cells = {}

    def read_liberty(self, path):
        cell = None
        pin = None
        with open_text(path) as channel:
            for line in channel:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell = self.cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    cell.directions[pin] = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin:
                    cell.functions[pin] = match.group(1)
                    continue
                if re.match(r"\s*clock\s*:\s*true", line) and pin:
                    cell.clocks.add(pin)
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    cell.sequential = True

    def read_lef(self, path):
        cell = None
        pin = None
        with open(path) as channel:
            for line in channel:
                match = re.match(r"MACRO\s+(\S+)\s*$", line)
                if match:
                    cell = self.cells.setdefault(match.group(1), Cell(match.group(1)))
                    cell.macro = True
                    continue
                match = re.match(r"\s*PIN\s+(\S+)\s*$", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*DIRECTION\s+(\w+)", line)
                if match and cell and pin:
                    cell.directions[pin] = match.group(1).lower()

    def prepare(self):
        for cell in self.cells.values():
            cell.prepare()

    def get(self, name):
        if name not in self.cells:
            raise EcoError(f"no view of cell {name}")
        return self.cells[name]

    def physical(self, name):
        """A cell without pins in the netlist (tap or fill) that has no Liberty view."""
        return self.cells.setdefault(name, Cell(name))


# Structural Verilog

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(//[^\n]*|/\*.*?\*/)|(\S)",
                   re.S)


def tokenize(text):
    tokens = []
    for escaped, word, number, comment, symbol in TOKEN.findall(text):
        if comment:
            continue
        if escaped:
            tokens.append(("name", escaped, True))
        elif word:
            tokens.append(("name", word, False))
        elif number:
            tokens.append(("number", number, False))
        else:
            tokens.append(("symbol", symbol, False))
    return tokens


class Netlist:
    def __init__(self, tag):
        self.tag = tag
        self.instances = {}
        self.escaped = set()
        self.ports = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def read_verilog(path, tag):
    netlist = Netlist(tag)
    with open(path) as channel:
        tokens = tokenize(channel.read())
    position = 0
    ranges = {}

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token[1] != expected:
            raise EcoError(f"{path}: expected {expected}, read {token[1]}")
        return token

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def read_range():
        take("[")
        high = int(take()[1])
        take(":")
        low = int(take()[1])
        take("]")
        return high, low

    def bits(name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def read_expression():
        """A list of net names, most significant first."""
        if peek() == "{":
            take("{")
            names = []
            while True:
                names.extend(read_expression())
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return names
        kind, text, escaped = take()
        if kind == "number":
            match = re.match(r"(\d+)'[bB]([01xXzZ_]+)$", text)
            if not match:
                raise EcoError(f"{path}: unread constant {text}")
            digits = match.group(2).replace("_", "")
            return [f"<const{digit if digit in '01' else 'x'}>" for digit in digits.zfill(int(match.group(1)))]
        if escaped:
            netlist.escaped.add(text)
        if peek() == "[":
            take("[")
            high = int(take()[1])
            low = high
            if peek() == ":":
                take(":")
                low = int(take()[1])
            take("]")
            return bits(text, high, low)
        if text in ranges:
            return bits(text, *ranges[text])
        return [text]

    while position < len(tokens):
        kind, text, escaped = take()
        if text == "module":
            take()
            while take()[1] != ";":
                pass
        elif text in ("input", "output", "inout", "wire"):
            span = read_range() if peek() == "[" else None
            while True:
                name = take()[1]
                if span:
                    ranges[name] = span
                if text != "wire":
                    for bit in (bits(name, *span) if span else [name]):
                        netlist.ports[bit] = text
                if take()[1] == ";":
                    break
        elif text == "assign":
            left = read_expression()
            take("=")
            right = read_expression()
            take(";")
            if len(left) != len(right):
                raise EcoError(f"{path}: assign of unequal widths")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        elif text == "endmodule":
            continue
        elif kind == "name":
            cell_name = text
            kind, instance, escaped = take()
            if escaped:
                netlist.escaped.add(instance)
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()[1]
                take("(")
                names = read_expression() if peek() != ")" else []
                take(")")
                if len(names) == 1:
                    pins[pin] = names[0]
                else:
                    for index, name in enumerate(names):
                        pins[f"{pin}[{len(names) - 1 - index}]"] = name
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances[instance] = (cell_name, pins)
        else:
            raise EcoError(f"{path}: unread token {text}")
    for instance, (cell_name, pins) in netlist.instances.items():
        for pin in pins:
            pins[pin] = netlist.net(pins[pin])
    return netlist


# Signatures

class Interner:
    def __init__(self):
        self.ids = {}
        self.keys = []

    def get(self, key):
        if key not in self.ids:
            self.ids[key] = len(self.keys)
            self.keys.append(key)
        return self.ids[key]


REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+(_[A-Z0-9]+)?_$")


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


class Design:
    """A netlist with its drivers, loads and a signature for every net."""

    def __init__(self, netlist, library, interner):
        self.netlist = netlist
        self.library = library
        self.interner = interner
        self.drivers = {}
        self.loads = defaultdict(list)
        self.registers = {}
        self.signatures = {}
        for instance, (cell_name, pins) in netlist.instances.items():
            cell = library.get(cell_name) if pins else library.physical(cell_name)
            for pin, net in pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise EcoError(f"{netlist.tag}: {instance} ({cell_name}) has no pin {pin}")
                if net.startswith("<const"):
                    continue
                if direction == "output":
                    if net in self.drivers:
                        raise EcoError(f"{netlist.tag}: net {net} has two drivers")
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
            if cell.sequential:
                name = register_name(instance)
                if name in self.registers:
                    raise EcoError(f"{netlist.tag}: two registers named {name}")
                self.registers[name] = instance
        for port, direction in netlist.ports.items():
            net = netlist.net(port)
            if direction == "input":
                self.drivers.setdefault(net, ("<port>", port))
            else:
                self.loads[net].append(("<port>", port))

    def cell(self, instance):
        return self.library.get(self.netlist.instances[instance][0])

    def is_buffer(self, instance):
        cell = self.cell(instance)
        return (not cell.sequential and not cell.macro and len(cell.inputs()) == 1
                and len(cell.outputs()) == 1 and cell.tables.get(cell.outputs()[0]) == 0b10)

    def signature(self, net):
        """Intern the function of a net over named leaves, walking its cone without recursion."""
        stack = [net]
        active = set()
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            key, children = self.describe(current)
            waiting = [child for child in children if child not in self.signatures]
            if waiting:
                if current in active:
                    raise EcoError(f"{self.netlist.tag}: combinational loop through {current}")
                active.add(current)
                stack.extend(waiting)
                continue
            stack.pop()
            active.discard(current)
            self.signatures[current] = self.finish(key, [self.signatures[child] for child in children])
        return self.signatures[net]

    def describe(self, net):
        if net.startswith("<const"):
            return ("const", net), []
        if net not in self.drivers:
            return ("undriven", self.netlist.tag, net), []
        instance, pin = self.drivers[net]
        if instance == "<port>":
            return ("port", pin), []
        cell = self.cell(instance)
        if cell.macro:
            return ("macro", instance, pin), []
        if cell.sequential:
            return ("seq", register_name(instance), pin), []
        if pin not in cell.tables:
            raise EcoError(f"{self.netlist.tag}: {cell.name} has no function for {pin}")
        pins = self.netlist.instances[instance][1]
        children = [pins.get(name, f"<open {self.netlist.tag} {instance}/{name}>") for name in cell.inputs()]
        return ("gate", cell, pin), children

    def finish(self, key, children):
        if key[0] == "undriven" and key[2].startswith("<open"):
            return self.interner.get(("open", key[2]))
        if key[0] != "gate":
            return self.interner.get(key)
        cell, pin = key[1], key[2]
        table = cell.tables[pin]
        count = len(children)
        if count == 0:
            return self.interner.get(("const", f"<const{table & 1}>"))
        if count == 1 and table == 0b10:
            return children[0]
        if count == 1 and table == 0b01:
            inner = self.interner.keys[children[0]]
            if inner[0] == "not":
                return inner[1]
            return self.interner.get(("not", children[0]))
        groups = cell.groups[pin]
        ordered = list(children)
        for group in sorted(set(groups)):
            places = [index for index in range(count) if groups[index] == group]
            for place, value in zip(places, sorted(children[index] for index in places)):
                ordered[place] = value
        return self.interner.get(("gate", count, table, tuple(ordered)))

    def endpoints(self, ignore_ports=()):
        """Every register data pin, macro input and output port, with the net at it."""
        result = {}
        clocks = {}
        for instance, (cell_name, pins) in self.netlist.instances.items():
            cell = self.library.get(cell_name)
            if cell.sequential:
                scan = "SI" in cell.directions
                name = register_name(instance)
                for pin in cell.inputs():
                    if pin in cell.clocks:
                        clocks[name] = pins.get(pin)
                    elif not (scan and pin in ("SI", "SE")):
                        result[("seq", name, pin)] = pins.get(pin)
            elif cell.macro:
                for pin in cell.inputs():
                    result[("macro", instance, pin)] = pins.get(pin)
        for port, direction in self.netlist.ports.items():
            if direction == "output" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in ignore_ports):
                result[("out", port)] = self.netlist.net(port)
        return result, clocks

    def endpoint_signature(self, net):
        return self.interner.get(("open",)) if net is None else self.signature(net)


# Functional comparison

def leaves_of(interner, roots):
    found = set()
    stack = list(roots)
    seen = set()
    while stack:
        node = stack.pop()
        if node in seen:
            continue
        seen.add(node)
        key = interner.keys[node]
        if key[0] == "not":
            stack.append(key[1])
        elif key[0] == "gate":
            stack.extend(key[3])
        else:
            found.add(node)
    return sorted(found)


def simulate(interner, roots, values, ones):
    cache = dict(values)
    for root in roots:
        stack = [root]
        while stack:
            node = stack[-1]
            if node in cache:
                stack.pop()
                continue
            key = interner.keys[node]
            if key[0] == "const":
                cache[node] = ones if key[1] == "<const1>" else 0
                stack.pop()
                continue
            children = [key[1]] if key[0] == "not" else list(key[3])
            waiting = [child for child in children if child not in cache]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            if key[0] == "not":
                cache[node] = ones ^ cache[key[1]]
                continue
            count, table = key[1], key[2]
            result = 0
            for minterm in range(1 << count):
                if table >> minterm & 1:
                    term = ones
                    for index, child in enumerate(children):
                        term &= cache[child] if minterm >> index & 1 else ones ^ cache[child]
                    result |= term
            cache[node] = result
    return [cache[root] for root in roots]


def compare_function(interner, first, second):
    """Return 'equal', 'differs' or 'unproven' for two signatures."""
    if first == second:
        return "equal"
    leaves = [leaf for leaf in leaves_of(interner, [first, second]) if interner.keys[leaf][0] != "const"]
    if len(leaves) <= EXHAUSTIVE_LEAVES:
        patterns, ones = variable_patterns(len(leaves))
        values = dict(zip(leaves, patterns))
        left, right = simulate(interner, [first, second], values, ones)
        return "equal" if left == right else "differs"
    generator = random.Random(1)
    ones = (1 << RANDOM_PATTERNS) - 1
    values = {leaf: generator.getrandbits(RANDOM_PATTERNS) for leaf in leaves}
    left, right = simulate(interner, [first, second], values, ones)
    return "unproven" if left == right else "differs"


# Endpoint classification

def read_proof(path):
    """Points that the equivalence checker found to differ, as register names and other points."""
    registers = set()
    others = set()
    compared = 0
    with open(path) as channel:
        for line in channel:
            kind, _, name = line.strip().partition(" ")
            if kind == "compared":
                compared = int(name)
            elif kind == "register":
                registers.add(register_name(name))
            elif kind == "other":
                others.add(name)
    if compared == 0:
        raise EcoError(f"{path} compared no point")
    return registers, others


def settle(rows, proof):
    """Decide the endpoints that the cone comparison left open by the checker's list of differing points."""
    registers, others = proof
    settled = []
    for key, verdict in rows:
        listed = key[0] == "seq" and key[1] in registers
        if verdict == "function differs" and key[0] == "seq" and not listed:
            raise EcoError(f"the checker passed {describe_endpoint(key)}, which the cone comparison found to differ")
        if verdict == "not proved equal":
            if key[0] == "seq":
                verdict = "function differs" if listed else "proved by the checker"
            elif not others:
                verdict = "proved by the checker"
        settled.append((key, verdict))
    return settled


def classify(base, patched, allowed_removed):
    base_points, base_clocks = base.endpoints()
    patched_points, patched_clocks = patched.endpoints()
    rows = []
    for key in sorted(set(base_points) | set(patched_points)):
        if key not in patched_points:
            if key[0] == "seq" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in allowed_removed):
                rows.append((key, "removed"))
                continue
            raise EcoError(f"endpoint {describe_endpoint(key)} of the base netlist is missing from the patched one")
        if key not in base_points:
            if key[0] != "seq":
                raise EcoError(f"endpoint {describe_endpoint(key)} is new, and only registers may be added")
            rows.append((key, "new"))
            continue
        first = base.endpoint_signature(base_points[key])
        second = patched.endpoint_signature(patched_points[key])
        if first == second:
            rows.append((key, "same structure"))
        else:
            verdict = compare_function(base.interner, first, second)
            rows.append((key, {"equal": "same function", "differs": "function differs",
                               "unproven": "not proved equal"}[verdict]))
    for name, net in patched_clocks.items():
        if name in base_clocks and base.endpoint_signature(base_clocks[name]) != patched.endpoint_signature(net):
            raise EcoError(f"register {name} changed its clock")
    return rows, patched_points, patched_clocks


def describe_endpoint(key):
    if key[0] == "out":
        return f"output {key[1]}"
    return f"{key[1]}/{key[2]}"


# Patch planning

def odb_name(name, escaped):
    return name.replace("[", "\\[").replace("]", "\\]") if escaped else name


def tcl(text):
    if any(character in text for character in "{}") or text.endswith("\\"):
        raise EcoError(f"name {text} cannot be written")
    return "{" + text + "}"


class Plan:
    def __init__(self, base, patched, layout, clock_of_new):
        self.base = base
        self.patched = patched
        self.layout = layout
        self.clock_of_new = clock_of_new
        self.lines = []
        self.mapped = {}
        self.added = []
        self.new_nets = []
        self.names = set(layout.netlist.instances)
        self.net_names = set(layout.drivers) | set(layout.loads)
        self.connections = {}
        self.port_connections = {}
        self.new_registers = {}
        self.reused = set()
        self.representatives = self.pick_representatives()

    def pick_representatives(self):
        """For each signature, the layout net that new loads should join."""
        clock_nets = set()
        for instance, (cell_name, pins) in self.layout.netlist.instances.items():
            cell = self.layout.library.get(cell_name)
            for pin in cell.clocks:
                if pin in pins:
                    clock_nets.add(pins[pin])
        best = {}
        for net, driver in self.layout.drivers.items():
            if net in clock_nets:
                continue
            signature = self.layout.signature(net)
            instance = driver[0]
            rank = 2 if instance == "<port>" else (1 if self.layout.is_buffer(instance) else 0)
            candidate = (rank, net)
            if signature not in best or candidate < best[signature]:
                best[signature] = candidate
        return {signature: net for signature, (rank, net) in best.items()}

    def fresh(self, name, taken):
        stem = NEW_PREFIX + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")
        candidate = stem
        index = 1
        while candidate in taken:
            index += 1
            candidate = f"{stem}_{index}"
        taken.add(candidate)
        return candidate

    def new_net(self, patched_net):
        name = self.fresh(patched_net, self.net_names)
        self.lines.append(f"net {tcl(name)}")
        self.new_nets.append(name)
        return name

    def layout_escaped(self, name):
        return name in self.layout.netlist.escaped

    def layout_net_name(self, net):
        return odb_name(net, self.layout_escaped(net))

    def connect(self, instance, pin, net):
        self.connections[(instance, pin)] = net
        self.lines.append(f"connect {tcl(instance)} {tcl(pin)} {tcl(net)}")

    def create_registers(self, names):
        for name in names:
            instance = self.patched.registers[name]
            cell_name, pins = self.patched.netlist.instances[instance]
            cell = self.patched.library.get(cell_name)
            if not any(pin in ("QN", "Q") for pin in cell.outputs()):
                raise EcoError(f"new sequential cell {instance} ({cell_name}) is not a flop")
            new_name = odb_name(instance, instance in self.patched.netlist.escaped)
            if instance in self.layout.netlist.instances:
                raise EcoError(f"new register {instance} already exists in the layout")
            self.lines.append(f"inst {tcl(new_name)} {tcl(cell_name)}")
            self.added.append(new_name)
            self.new_registers[name] = new_name
            for pin in cell.outputs():
                if pins.get(pin):
                    net = self.new_net(pins[pin])
                    self.connect(new_name, pin, net)
                    self.mapped[self.patched.signature(pins[pin])] = net

    def leaf_net(self, signature):
        """Layout net of a named leaf: a register output, a macro output, an input port or a constant."""
        key = self.patched.interner.keys[signature]
        if key[0] == "const":
            cell = "TIEHIx1_ASAP7_75t_R" if key[1] == "<const1>" else "TIELOx1_ASAP7_75t_R"
            pin = "H" if key[1] == "<const1>" else "L"
            instance = self.fresh(f"tie_{key[1][6]}", self.names)
            self.lines.append(f"inst {tcl(instance)} {tcl(cell)}")
            self.added.append(instance)
            net = self.new_net(f"tie_{key[1][6]}")
            self.connect(instance, pin, net)
            return net
        if key[0] == "seq":
            instance = self.layout.registers.get(key[1])
        elif key[0] == "macro":
            instance = key[1] if key[1] in self.layout.netlist.instances else None
        else:
            instance = None
        if key[0] in ("seq", "macro") and instance is not None:
            pins = self.layout.netlist.instances[instance][1]
            if pins.get(key[2]):
                return self.layout_net_name(pins[key[2]])
            net = self.new_net(f"{key[1]}_{key[2]}")
            self.connect(odb_name(instance, self.layout_escaped(instance)), key[2], net)
            return net
        raise EcoError(f"leaf {key} of a patched cone is not in the layout")

    def map_net(self, patched_net):
        """Layout net that carries the function of a patched net, copying gates where none does."""
        stack = [(patched_net, False)]
        while stack:
            net, expanded = stack.pop()
            signature = self.patched.signature(net)
            if signature in self.mapped:
                continue
            driver = self.patched.drivers.get(net)
            if expanded:
                self.copy_gate(driver[0], net)
                continue
            if signature in self.representatives:
                continue
            if driver is None or driver[0] == "<port>" or net.startswith("<const"):
                continue
            cell = self.patched.cell(driver[0])
            if cell.sequential or cell.macro:
                continue
            stack.append((net, True))
            pins = self.patched.netlist.instances[driver[0]][1]
            stack.extend((pins[pin], False) for pin in cell.inputs())
        return self.resolve(patched_net)

    def resolve(self, patched_net):
        signature = self.patched.signature(patched_net)
        if signature in self.mapped:
            return self.mapped[signature]
        if signature in self.representatives:
            self.reused.add(self.representatives[signature])
            return self.layout_net_name(self.representatives[signature])
        driver = self.patched.drivers.get(patched_net)
        if driver is not None and driver[0] != "<port>" and not patched_net.startswith("<const"):
            cell = self.patched.cell(driver[0])
            if not (cell.sequential or cell.macro):
                raise EcoError(f"net {patched_net} was not copied")
        self.mapped[signature] = self.leaf_net(signature)
        return self.mapped[signature]

    def copy_gate(self, instance, output_net):
        signature = self.patched.signature(output_net)
        if signature in self.mapped:
            return
        cell_name, pins = self.patched.netlist.instances[instance]
        cell = self.patched.library.get(cell_name)
        inputs = {pin: self.resolve(pins[pin]) for pin in cell.inputs()}
        if self.patched.is_buffer(instance):
            self.mapped[signature] = inputs[cell.inputs()[0]]
            return
        name = self.fresh(instance, self.names)
        self.lines.append(f"inst {tcl(name)} {tcl(cell_name)}")
        self.added.append(name)
        for pin, net in inputs.items():
            self.connect(name, pin, net)
        for pin in cell.outputs():
            if pin in pins:
                output_signature = self.patched.signature(pins[pin])
                if output_signature in self.mapped:
                    continue
                net = self.new_net(pins[pin])
                self.connect(name, pin, net)
                self.mapped[output_signature] = net

    def sink(self, key):
        """Layout pin to join to the new function: the endpoint, or the input of a buffer chain that serves it alone."""
        if key[0] == "out":
            net = self.layout.netlist.net(key[1])
            current = ("<port>", key[1])
        else:
            instance = self.layout.registers[key[1]] if key[0] == "seq" else key[1]
            pins = self.layout.netlist.instances[instance][1]
            net = pins.get(key[2])
            current = (instance, key[2])
        while net is not None and net in self.layout.drivers:
            driver = self.layout.drivers[net][0]
            if driver == "<port>" or not self.layout.is_buffer(driver) or len(self.layout.loads[net]) != 1:
                break
            cell = self.layout.cell(driver)
            current = (driver, cell.inputs()[0])
            net = self.layout.netlist.instances[driver][1].get(cell.inputs()[0])
        return current

    def reconnect(self, key, patched_net):
        net = self.map_net(patched_net)
        instance, pin = self.sink(key)
        if instance == "<port>":
            self.port_connections[pin] = net
            self.lines.append(f"connect_port {tcl(pin)} {tcl(net)}")
        else:
            self.connect(odb_name(instance, self.layout_escaped(instance)), pin, net)

    def sweep(self):
        """Instances that drove something before the patch and drive nothing after it."""
        layout = self.layout
        loads = {net: set(entries) for net, entries in layout.loads.items()}
        by_odb = {odb_name(name, self.layout_escaped(name)): name for name in layout.netlist.instances}
        for (instance, pin), net in self.connections.items():
            original = by_odb.get(instance)
            if original is None:
                continue
            old = layout.netlist.instances[original][1].get(pin)
            if old is not None and old in loads:
                loads[old].discard((original, pin))
        for port in self.port_connections:
            loads.get(layout.netlist.net(port), set()).discard(("<port>", port))
        reused_names = {self.layout_net_name(net) for net in self.reused}
        for net in self.connections.values():
            reused_names.add(net)

        def dead(instance):
            cell = layout.cell(instance)
            if cell.sequential or cell.macro or not cell.outputs():
                return False
            for pin in cell.outputs():
                net = layout.netlist.instances[instance][1].get(pin)
                if net is None:
                    continue
                if loads.get(net) or layout.netlist.ports.get(net) == "output":
                    return False
                if self.layout_net_name(net) in reused_names:
                    return False
            return True

        before = set()
        for instance in layout.netlist.instances:
            cell = layout.cell(instance)
            if cell.sequential or cell.macro or not cell.outputs():
                continue
            if all(not layout.loads.get(layout.netlist.instances[instance][1].get(pin) or "", [])
                   for pin in cell.outputs()):
                before.add(instance)
        removed = []
        queue = [driver[0] for net, driver in layout.drivers.items() if driver[0] != "<port>"]
        queue = [instance for instance in dict.fromkeys(queue) if instance not in before and dead(instance)]
        removed_set = set()
        while queue:
            instance = queue.pop()
            if instance in removed_set or instance in before or not dead(instance):
                continue
            removed_set.add(instance)
            removed.append(instance)
            cell = layout.cell(instance)
            for pin in cell.inputs():
                net = layout.netlist.instances[instance][1].get(pin)
                if net is None or net not in loads:
                    continue
                loads[net].discard((instance, pin))
                driver = layout.drivers.get(net)
                if driver and driver[0] != "<port>":
                    queue.append(driver[0])
        for instance in sorted(removed):
            self.lines.append(f"remove {tcl(odb_name(instance, self.layout_escaped(instance)))}")
        return sorted(odb_name(instance, self.layout_escaped(instance)) for instance in removed)

    def clock_lines(self):
        """New registers take the clock net of the nearest layout register of their own clock."""
        for name, new_name in self.new_registers.items():
            patched_clock = self.clock_of_new[name]
            signature = self.patched.endpoint_signature(patched_clock)
            candidates = []
            for register, instance in self.layout.registers.items():
                cell = self.layout.cell(instance)
                if "SI" not in cell.directions and "D" not in cell.directions:
                    continue
                clock_pin = next(iter(cell.clocks))
                net = self.layout.netlist.instances[instance][1].get(clock_pin)
                if net is not None and self.layout.signature(net) == signature:
                    candidates.append(odb_name(instance, self.layout_escaped(instance)))
            if not candidates:
                raise EcoError(f"no register of the layout shares the clock of {name}")
            self.lines.append(f"clock {tcl(new_name)} " + " ".join(tcl(candidate) for candidate in sorted(candidates)))


# Commands

def load_library(arguments):
    library = Library()
    for pattern in arguments.liberty:
        paths = sorted(glob.glob(pattern))
        if not paths:
            raise EcoError(f"no Liberty file matches {pattern}")
        for path in paths:
            library.read_liberty(path)
    for path in arguments.lef:
        library.read_lef(path)
    library.prepare()
    return library


def match_layout(base, layout):
    """Count the endpoints at which the layout's netlist keeps the base synthesis' structure."""
    base_points, _ = base.endpoints()
    layout_points, _ = layout.endpoints(ignore_ports=IGNORED_PORTS)
    same = 0
    differ = []
    for key, net in base_points.items():
        if key[0] == "out" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in IGNORED_PORTS):
            continue
        if key not in layout_points:
            raise EcoError(f"endpoint {describe_endpoint(key)} of the base netlist is missing from the layout")
        if base.endpoint_signature(net) == layout.endpoint_signature(layout_points[key]):
            same += 1
        else:
            differ.append(key)
    return same, differ


IGNORED_PORTS = ("scan_out*",)


def command_plan(arguments):
    library = load_library(arguments)
    interner = Interner()
    log(f"reading {arguments.base}, {arguments.patched} and {arguments.layout}")
    base = Design(read_verilog(arguments.base, "base"), library, interner)
    patched = Design(read_verilog(arguments.patched, "patched"), library, interner)
    layout = Design(read_verilog(arguments.layout, "layout"), library, interner)
    log(f"{len(base.registers)} base registers, {len(patched.registers)} patched, {len(layout.registers)} in the layout")

    rows, patched_points, patched_clocks = classify(base, patched, arguments.allow_removed)
    if arguments.proof:
        rows = settle(rows, read_proof(arguments.proof))
    counts = defaultdict(int)
    for key, verdict in rows:
        counts[verdict] += 1
    changed = [(key, verdict) for key, verdict in rows if verdict in ("new", "function differs", "not proved equal")]
    log(f"{len(rows)} endpoints: " + ", ".join(f"{counts[verdict]} {verdict}" for verdict in sorted(counts)))
    for key, verdict in rows:
        if verdict == "removed":
            log(f"register {key[1]} is missing from the patched netlist and stays in the layout")
    same, differ = match_layout(base, layout)
    log(f"the layout keeps the base structure at {same} of {same + len(differ)} endpoints")

    clock_of_new = {key[1]: patched_clocks.get(key[1]) for key, verdict in changed if verdict == "new"}
    plan = Plan(base, patched, layout, clock_of_new)
    new_registers = sorted({key[1] for key, verdict in changed if verdict == "new"})
    plan.create_registers(new_registers)
    for key, verdict in changed:
        if verdict == "new":
            net = plan.map_net(patched_points[key])
            plan.connect(plan.new_registers[key[1]], key[2], net)
        else:
            plan.reconnect(key, patched_points[key])
    removed = plan.sweep()
    plan.clock_lines()

    with open(arguments.edits, "w") as channel:
        channel.write("\n".join(plan.lines) + "\n")
    with open(arguments.report, "w") as channel:
        channel.write(f"endpoints compared {len(rows)}\n")
        for verdict in sorted(counts):
            channel.write(f"endpoints {verdict} {counts[verdict]}\n")
        channel.write(f"layout endpoints with the base structure {same} of {same + len(differ)}\n")
        for key, verdict in changed:
            channel.write(f"changed {describe_endpoint(key)} ({verdict})\n")
        channel.write(f"cells added {len(plan.added)}\n")
        channel.write(f"cells removed {len(removed)}\n")
        channel.write(f"nets created {len(plan.new_nets)}\n")
        channel.write(f"layout nets reused {len(plan.reused)}\n")
        for name in plan.added:
            channel.write(f"added {name}\n")
        for name in removed:
            channel.write(f"removed {name}\n")
    for key, verdict in changed:
        log(f"changed {describe_endpoint(key)} ({verdict})")
    log(f"{len(plan.added)} cells to add, {len(removed)} to remove, {len(plan.new_nets)} new nets, "
        f"{len(plan.reused)} layout nets reused")
    if not changed:
        raise EcoError("no endpoint changed, so there is nothing to patch")


def command_verify(arguments):
    library = load_library(arguments)
    interner = Interner()
    log(f"checking {arguments.layout} against {arguments.patched}")
    base = Design(read_verilog(arguments.base, "base"), library, interner)
    patched = Design(read_verilog(arguments.patched, "patched"), library, interner)
    base_layout = Design(read_verilog(arguments.base_layout, "base layout"), library, interner)
    layout = Design(read_verilog(arguments.layout, "layout"), library, interner)
    rows, patched_points, patched_clocks = classify(base, patched, arguments.allow_removed)
    if arguments.proof:
        rows = settle(rows, read_proof(arguments.proof))
    unchanged = {key for key, verdict in rows if verdict in ("same structure", "same function", "proved by the checker")}
    base_layout_points, _ = base_layout.endpoints(ignore_ports=IGNORED_PORTS)
    layout_points, layout_clocks = layout.endpoints(ignore_ports=IGNORED_PORTS)
    verdicts = defaultdict(int)
    failures = []
    for key, net in sorted(patched_points.items()):
        if key[0] == "out" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in IGNORED_PORTS):
            continue
        if key not in layout_points:
            failures.append(f"{describe_endpoint(key)} is missing from the layout")
            continue
        layout_signature = layout.endpoint_signature(layout_points[key])
        verdict = compare_function(interner, patched.endpoint_signature(net), layout_signature)
        if verdict == "equal":
            verdicts["equal to the patched netlist"] += 1
            continue
        # An endpoint that the patch left alone keeps the base layout's logic, which the plan found equal.
        if key in unchanged and key in base_layout_points and \
                base_layout.endpoint_signature(base_layout_points[key]) == layout_signature:
            verdicts["kept from the base layout"] += 1
            continue
        verdicts[verdict] += 1
        failures.append(f"{describe_endpoint(key)} {verdict}")
    for name, net in patched_clocks.items():
        if name not in layout_clocks:
            failures.append(f"register {name} is missing from the layout")
        elif patched.endpoint_signature(net) != layout.endpoint_signature(layout_clocks[name]):
            failures.append(f"register {name} has another clock in the layout")
    log(f"{sum(verdicts.values())} endpoints: " + ", ".join(f"{verdicts[verdict]} {verdict}" for verdict in sorted(verdicts)))
    for failure in failures[:20]:
        log(f"FAIL {failure}")
    if failures:
        raise EcoError(f"{len(failures)} endpoints of the layout differ from the patched netlist")
    log("PASS every endpoint of the layout computes the patched function")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["plan", "verify"])
    parser.add_argument("--base", required=True, help="synthesized netlist of the base")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the layout")
    parser.add_argument("--base-layout", help="netlist of the layout before the patch (verify)")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty files (glob)")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros")
    parser.add_argument("--edits", help="edit list for the layout")
    parser.add_argument("--report", help="endpoint and edit report")
    parser.add_argument("--proof", help="points that the equivalence checker found to differ")
    parser.add_argument("--allow-removed", action="append", default=[], help="base registers that the patch removes")
    arguments = parser.parse_args()
    try:
        if arguments.command == "plan":
            if not arguments.edits or not arguments.report:
                raise EcoError("plan needs --edits and --report")
            command_plan(arguments)
        else:
            if not arguments.base_layout:
                raise EcoError("verify needs --base-layout")
            command_verify(arguments)
    except EcoError as error:
        log(f"FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
