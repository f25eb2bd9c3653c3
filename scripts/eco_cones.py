#!/usr/bin/env python3
# =============================================================================
# eco_cones.py : changed fan-in cones, as a patch of the routed top
# =============================================================================

import argparse
import gzip
import hashlib
import itertools
import os
import random
import re
import subprocess
import tempfile
from collections import defaultdict

WIDTH = 8192
MASK = (1 << WIDTH) - 1
CONSTANTS = {"1'b0": 0, "1'b1": MASK}
BUFFER_CELLS = re.compile(r"^(BUF|HB)[0-9x]")
INVERTER = "INVx1_ASAP7_75t_R"


# -----------------------------------------------------------------------------
# Cell views
# -----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.sequential = False
        self.block = False

    @property
    def outputs(self):
        return [pin for pin, way in self.directions.items() if way == "output"]

    @property
    def inputs(self):
        return [pin for pin, way in self.directions.items() if way == "input"]

    @property
    def boundary(self):
        return self.sequential or self.block


def read_lef_pins(paths, cells):
    for path in paths:
        name = pin = None
        block = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name, pin, block = words[1], None, False
                    cells.setdefault(name, Cell(name))
                elif name and words[0] == "CLASS":
                    block = words[1] == "BLOCK"
                    cells[name].block = block
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    cells[name].directions.setdefault(pin, words[1].lower())
                elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    cells[name].directions.pop(pin, None)
                elif name and words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None


def read_liberty(paths, cells):
    group = re.compile(r"^\s*(cell|pin|ff|latch|statetable|bus)\s*\(\s*\"?([^\")]*)\"?\s*\)")
    attribute = re.compile(r"^\s*(direction|function|clock|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        depth = pin_depth = 0
        with opener(path, "rt") as handle:
            for line in handle:
                found = group.match(line)
                if found:
                    kind, name = found.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                        pin = None
                    elif cell is not None and kind == "pin":
                        pin = name
                        pin_depth = depth
                    elif cell is not None and kind in ("ff", "latch", "statetable"):
                        cell.sequential = True
                else:
                    found = attribute.match(line)
                    if found and cell is not None:
                        key, value = found.groups()
                        if key == "clock_gating_integrated_cell":
                            cell.sequential = True
                        elif pin is not None and key == "direction":
                            cell.directions[pin] = value.strip()
                        elif pin is not None and key == "function":
                            cell.functions[pin] = value.strip()
                        elif pin is not None and key == "clock" and value.strip() == "true":
                            cell.clock_pins.add(pin)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if depth <= 1:
                    cell = None


# -----------------------------------------------------------------------------
# Liberty functions
# -----------------------------------------------------------------------------
# A function is kept as a tree of ('not', x), ('and', a, b), ('or', a, b),
# ('xor', a, b), ('pin', name) and ('const', value).
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!()*&+|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    return expression()


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return MASK if node[1] else 0
    if kind == "not":
        return ~evaluate(node[1], values) & MASK
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# -----------------------------------------------------------------------------
# Flat netlists
# -----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.escaped = set()
        self.drivers = {}
        self.loads = defaultdict(list)
        self.read(path, cells)

    def read(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        token = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.]")
        self.tokens = []
        for word in token.findall(text):
            if word.startswith("\\"):
                word = word[1:]
                self.escaped.add(word)
            self.tokens.append(word)
        self.position = 0
        self.ranges = {}
        while self.position < len(self.tokens):
            statement = self.statement()
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                self.top = statement[1]
                continue
            if head == "endmodule":
                continue
            if head in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif head == "assign":
                raise SystemExit(f"{path}: assign statements are not read")
            else:
                self.instance(statement, cells)
        del self.tokens

    def statement(self):
        words = []
        while self.position < len(self.tokens):
            word = self.tokens[self.position]
            self.position += 1
            if word == "endmodule" and not words:
                return [word]
            if word == ";":
                return words
            words.append(word)
        return words

    def declare(self, statement):
        kind = statement[0]
        words = statement[1:]
        bits = None
        if words and words[0] == "[":
            msb, lsb = int(words[1]), int(words[3])
            bits = (msb, lsb)
            words = words[5:]
        for name in [word for word in words if word != ","]:
            if bits:
                self.ranges[name] = bits
            if kind == "wire":
                continue
            for bit in self.expand_name(name):
                self.ports[bit] = kind

    def expand_name(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self, words):
        bits = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("{", "}", ","):
                index += 1
                continue
            if word in CONSTANTS or re.match(r"\d+'", word):
                if word not in CONSTANTS:
                    raise SystemExit(f"{self.path}: constant {word} is not read")
                bits.append(word)
                index += 1
                continue
            if index + 1 < len(words) and words[index + 1] == "[":
                if words[index + 3] == ":":
                    msb, lsb = int(words[index + 2]), int(words[index + 4])
                    step = -1 if msb >= lsb else 1
                    bits.extend(f"{word}[{bit}]" for bit in range(msb, lsb + step, step))
                    index += 6
                else:
                    bits.append(f"{word}[{words[index + 2]}]")
                    index += 4
                continue
            bits.extend(self.expand_name(word))
            index += 1
        return bits

    def instance(self, statement, cells):
        master, name = statement[0], statement[1]
        cell = cells.get(master)
        if cell is None:
            raise SystemExit(f"{self.path}: no view of cell {master}")
        connections = {}
        index = 3
        while index < len(statement):
            if statement[index] != ".":
                index += 1
                continue
            pin = statement[index + 1]
            depth = 0
            end = index + 2
            while True:
                if statement[end] == "(":
                    depth += 1
                elif statement[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            bits = self.expression(statement[index + 3:end])
            if len(bits) == 1 and pin in cell.directions:
                connections[pin] = bits[0]
            elif bits:
                for offset, net in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - offset}]"] = net
            index = end + 1
        self.instances[name] = (master, connections)
        for pin, net in connections.items():
            way = cell.directions.get(pin)
            if way == "output":
                self.drivers[net] = (name, pin)
            elif way == "input":
                self.loads[net].append((name, pin))

    def driver_cell(self, net, cells):
        driver = self.drivers.get(net)
        if driver is None:
            return None, None
        return driver, cells[self.instances[driver[0]][0]]


# -----------------------------------------------------------------------------
# Leaves, endpoints and signatures
# -----------------------------------------------------------------------------
# A leaf is an input port, a constant, or an output of a register, clock gate
# or block. An endpoint is an output port or an input of one of those.
def leaf_key(netlist, net, cells):
    if net in CONSTANTS:
        return ("const", net)
    driver, cell = netlist.driver_cell(net, cells)
    if driver is None:
        if netlist.ports.get(net) == "input":
            return ("port", net)
        return ("open", net)
    if cell.boundary:
        return ("pin", driver[0], driver[1])
    return None


def endpoints(netlist, cells):
    points = {}
    for port, way in netlist.ports.items():
        if way == "output":
            points[("port", port)] = port
    for name, (master, connections) in netlist.instances.items():
        cell = cells[master]
        if not cell.boundary:
            continue
        for pin in cell.inputs:
            if pin in connections:
                points[("pin", name, pin)] = connections[pin]
    return points


def leaf_value(key):
    if key[0] == "const":
        return CONSTANTS[key[1]]
    digest = hashlib.sha256(repr(key).encode()).digest()
    return random.Random(digest).getrandbits(WIDTH)


class Simulation:
    def __init__(self, netlist, cells, compiled):
        self.netlist = netlist
        self.cells = cells
        self.compiled = compiled
        self.values = {}

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            key = leaf_key(self.netlist, top, self.cells)
            if key is not None:
                self.values[top] = 0 if key[0] == "open" else leaf_value(key)
                stack.pop()
                continue
            (name, pin), cell = self.netlist.driver_cell(top, self.cells)
            connections = self.netlist.instances[name][1]
            waiting = [connections[p] for p in cell.inputs if p in connections and connections[p] not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            inputs = {p: self.values.get(connections.get(p), 0) for p in cell.inputs}
            for output in cell.outputs:
                if output in connections:
                    self.values[connections[output]] = evaluate(self.compiled[cell.name][output], inputs)
            stack.pop()
        return self.values[net]


def compile_functions(cells):
    compiled = {}
    for cell in cells.values():
        if cell.boundary:
            continue
        compiled[cell.name] = {}
        for pin in cell.outputs:
            if pin not in cell.functions:
                raise SystemExit(f"cell {cell.name} has no function for {pin}")
            compiled[cell.name][pin] = parse_function(cell.functions[pin])
    return compiled


# -----------------------------------------------------------------------------
# Proofs
# -----------------------------------------------------------------------------
# Both netlists are cut at their leaves and written as one BLIF miter, with
# an output for each pair of endpoints that is 1 where they differ. The
# combinational checker sweeps the miter, solves each output alone and
# prints a counterexample for every output that it can set.
class BlifWriter:
    def __init__(self, netlist, cells, compiled, names, prefix):
        self.netlist = netlist
        self.cells = cells
        self.compiled = compiled
        self.names = names
        self.prefix = prefix
        self.lines = []
        self.written = set()
        self.count = 0

    def node(self, tree, inputs):
        self.count += 1
        name = f"{self.prefix}t{self.count}"
        kind = tree[0]
        if kind == "pin":
            self.lines.append(f".names {inputs[tree[1]]} {name}\n1 1")
        elif kind == "const":
            self.lines.append(f".names {name}" + ("\n1" if tree[1] else ""))
        elif kind == "not":
            child = self.node(tree[1], inputs)
            self.lines.append(f".names {child} {name}\n0 1")
        else:
            left = self.node(tree[1], inputs)
            right = self.node(tree[2], inputs)
            rows = {"and": "11 1", "or": "1- 1\n-1 1", "xor": "10 1\n01 1"}[kind]
            self.lines.append(f".names {left} {right} {name}\n{rows}")
        return name

    def net(self, net):
        stack = [net]
        while stack:
            top = stack.pop()
            if top in self.written:
                continue
            self.written.add(top)
            key = leaf_key(self.netlist, top, self.cells)
            if key is not None:
                if key[0] == "const":
                    self.lines.append(f".names {self.names.net(top)}" + ("\n1" if key[1] == "1'b1" else ""))
                elif key[0] == "open":
                    self.lines.append(f".names {self.names.net(top)}")
                continue
            (name, pin), cell = self.netlist.driver_cell(top, self.cells)
            connections = self.netlist.instances[name][1]
            inputs = {}
            for p in cell.inputs:
                source = connections.get(p, "1'b0")
                inputs[p] = self.names.net(source)
                stack.append(source)
            for output in cell.outputs:
                if output in connections:
                    self.written.add(connections[output])
                    result = self.node(self.compiled[cell.name][output], inputs)
                    self.lines.append(f".names {result} {self.names.net(connections[output])}\n1 1")


class BlifNames:
    """Net names of one netlist, with the leaves named alike in both."""

    def __init__(self):
        self.leaves = {}
        self.nets = {}
        self.prefix = ""
        self.netlist = None
        self.cells = None

    def bind(self, netlist, cells, prefix):
        self.netlist = netlist
        self.cells = cells
        self.prefix = prefix
        self.nets = {}

    def net(self, net):
        if net in self.nets:
            return self.nets[net]
        key = leaf_key(self.netlist, net, self.cells)
        if key is not None and key[0] in ("port", "pin"):
            name = self.leaves.setdefault(key, f"l{len(self.leaves)}")
        else:
            name = f"{self.prefix}{len(self.nets)}"
        self.nets[net] = name
        return name


def write_miter(path, base, new, cells, compiled, points):
    names = BlifNames()
    sides = []
    for prefix, netlist, index in (("b", base, 1), ("n", new, 2)):
        names.bind(netlist, cells, prefix)
        writer = BlifWriter(netlist, cells, compiled, names, prefix)
        outputs = []
        for point in points:
            writer.net(point[index])
            outputs.append(names.net(point[index]))
        sides.append((writer, outputs))
    leaves = sorted(names.leaves.values(), key=lambda name: int(name[1:]))
    with open(path, "w") as handle:
        handle.write(".model miter\n")
        handle.write(".inputs " + " ".join(leaves) + "\n")
        handle.write(".outputs " + " ".join(f"m{index}" for index in range(len(points))) + "\n")
        for writer, outputs in sides:
            handle.write("\n".join(writer.lines) + "\n")
        for index, (left, right) in enumerate(zip(sides[0][1], sides[1][1])):
            inverted = len(points[index]) > 3 and points[index][3]
            rows = "11 1\n00 1" if inverted else "10 1\n01 1"
            handle.write(f".names {left} {right} m{index}\n{rows}\n")
        handle.write(".end\n")


def prove(base, new, cells, compiled, points, work, log):
    """Returns the points (key, base net, new net) that differ, or that the
    checker could not prove equal."""
    if not points:
        return []
    path = os.path.join(work, "miter.blif")
    write_miter(path, base, new, cells, compiled, points)
    script = f"read {path}; strash; &get; &fraig; &sat -a -C 1000000; &put; print_status"
    run = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
    text = run.stdout + run.stderr
    status = re.search(r"(\d+) SAT, (\d+) UNSAT, and (\d+) UNDEC entries", text)
    if run.returncode != 0 or status is None:
        log.write("proof did not finish; every endpoint is taken as changed\n" + text[-2000:] + "\n")
        return list(points)
    differ = {int(found) for found in re.findall(r"CEX: Po =\s*(\d+)", text)}
    satisfied, proved, undecided = (int(value) for value in status.groups())
    log.write(f"proof of {len(points)} endpoints: {satisfied} differ, {proved} equal, {undecided} undecided\n")
    if len(differ) != satisfied:
        log.write("counterexamples do not match the count; every endpoint is taken as changed\n")
        return list(points)
    if undecided:
        raise SystemExit(f"the checker left {undecided} endpoints undecided; see {log.name}")
    return [point for index, point in enumerate(points) if index in differ]


# -----------------------------------------------------------------------------
# Database names
# -----------------------------------------------------------------------------
def database_name(name, escaped):
    if name in escaped:
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


class Database:
    """The routed top as its own netlist, and how the base netlist maps on it."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells

    def function_of(self, master, pin):
        return self.cells[master].functions.get(pin)

    def net_of_driver(self, base, base_net):
        """The database net that carries a base net's value, or None."""
        if base_net in CONSTANTS:
            return None
        driver = base.drivers.get(base_net)
        if driver is None:
            if base.ports.get(base_net) != "input" or base_net not in self.netlist.ports:
                return None
            return self.port_net(base_net)
        name, pin = driver
        base_master = base.instances[name][0]
        found = self.netlist.instances.get(name)
        if found is not None:
            master, connections = found
            if self.cells[base_master].boundary == self.cells[master].boundary and (
                    self.cells[master].boundary or self.function_of(master, pin) == self.function_of(base_master, pin)):
                return connections.get(pin)
        # Repair that rebuilt a gate keeps the name of its output net.
        driver = self.netlist.drivers.get(base_net)
        if driver is None or self.cells[self.netlist.instances[driver[0]][0]].boundary != self.cells[base_master].boundary:
            return None
        return base_net

    def source(self, net):
        """The net in front of any buffers and inverter pairs that repair put in."""
        layout = self.netlist
        for depth in range(64):
            driver = layout.drivers.get(net)
            if driver is None:
                return net
            master, connections = layout.instances[driver[0]]
            if BUFFER_CELLS.match(master):
                net = connections.get("A", net)
                continue
            if master.startswith("INV"):
                inner = layout.drivers.get(connections.get("A"))
                if inner is not None and layout.instances[inner[0]][0].startswith("INV"):
                    net = layout.instances[inner[0]][1].get("A", net)
                    continue
            return net
        return net

    def pin_of(self, base, instance, pin, base_net):
        """The pin of a database gate that reads a base net, which repair may
        have swapped with a like pin; None where none does."""
        found = self.netlist.instances.get(instance)
        target = self.net_of_driver(base, base_net)
        if found is None or target is None:
            return None
        connections = found[1]
        if pin in connections and self.source(connections[pin]) == target:
            return pin
        for other, net in sorted(connections.items()):
            if self.cells[found[0]].directions.get(other) == "input" and self.source(net) == target:
                return other
        return None

    def port_net(self, port):
        # Past the port's own buffer, so that the port keeps one load.
        net = port
        loads = self.netlist.loads.get(net, [])
        if len(loads) == 1:
            name, pin = loads[0]
            master, connections = self.netlist.instances[name]
            if BUFFER_CELLS.match(master) and "Y" in connections:
                return connections["Y"]
        return net

    def attach_point(self, key):
        """The pin that a new cone drives: the endpoint, or the head of the
        chain of one-load buffers in front of it, which stays."""
        if key[0] == "port":
            driver = self.netlist.drivers.get(key[1])
            if driver is None:
                return ("port", key[1])
            name, pin = driver
            master = self.netlist.instances[name][0]
            if not BUFFER_CELLS.match(master):
                return ("port", key[1])
            instance, pin = name, "A"
        else:
            instance, pin = key[1], key[2]
            if instance not in self.netlist.instances:
                return None
        while True:
            master, connections = self.netlist.instances[instance]
            net = connections.get(pin)
            if net is None:
                return ("pin", instance, pin)
            driver = self.netlist.drivers.get(net)
            if driver is None or len(self.netlist.loads.get(net, [])) != 1 or net in self.netlist.ports:
                return ("pin", instance, pin)
            driver_master = self.netlist.instances[driver[0]][0]
            if not BUFFER_CELLS.match(driver_master):
                return ("pin", instance, pin)
            instance, pin = driver[0], "A"


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------
class Patch:
    """Resolves the new cones onto the base netlist: a new net is taken from
    an existing net that is proved to carry its function, or its inverse
    through a new inverter, and otherwise its gate is copied."""

    CANDIDATES = 4

    def __init__(self, base, new, database, cells, base_values, new_simulation):
        self.base = base
        self.new = new
        self.database = database
        self.cells = cells
        self.new_simulation = new_simulation
        self.by_value = defaultdict(list)
        for net, value in base_values.items():
            if value in (0, MASK):
                continue
            if database.net_of_driver(base, net) is None:
                continue
            self.by_value[value].append(net)
        self.banned = set()
        self.equal = {}
        self.inverse = {}
        self.reset()

    def reset(self):
        self.resolved = {}
        self.copied = {}
        self.reused = {}
        self.inverters = {}
        self.new_registers = set()

    def candidate_pairs(self, nets):
        pairs = []
        for net in sorted(nets):
            if leaf_key(self.new, net, self.cells) is not None:
                continue
            value = self.new_simulation.value(net)
            for match in self.by_value.get(value, [])[:self.CANDIDATES]:
                pairs.append((("equal", net), match, net, False))
            for match in self.by_value.get(~value & MASK, [])[:self.CANDIDATES]:
                pairs.append((("inverse", net), match, net, True))
        return pairs

    def learn(self, pairs, wrong):
        refuted = {(point[0], point[1]) for point in wrong}
        for key, base_net, new_net, inverted in pairs:
            if (key, base_net) in refuted:
                continue
            table = self.inverse if inverted else self.equal
            table.setdefault(new_net, base_net)

    def resolve(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.resolved:
                stack.pop()
                continue
            key = leaf_key(self.new, top, self.cells)
            if key is not None and key[0] != "open":
                self.resolved[top] = self.leaf(key, top)
                stack.pop()
                continue
            if key is not None:
                raise SystemExit(f"new netlist: net {top} has no driver")
            if top not in self.banned and top in self.equal:
                self.resolved[top] = ("base", self.equal[top])
                self.reused[top] = self.equal[top]
                stack.pop()
                continue
            if top not in self.banned and top in self.inverse:
                source = self.inverse[top]
                self.inverters.setdefault(source, f"inverse{len(self.inverters)}")
                self.resolved[top] = ("inverter", source)
                self.reused[top] = source
                stack.pop()
                continue
            (name, pin), cell = self.new.driver_cell(top, self.cells)
            connections = self.new.instances[name][1]
            waiting = [connections[p] for p in cell.inputs if p in connections and connections[p] not in self.resolved]
            if waiting:
                stack.extend(waiting)
                continue
            self.copied[name] = True
            for output in cell.outputs:
                if output in connections:
                    self.resolved[connections[output]] = ("copy", connections[output])
            stack.pop()
        return self.resolved[net]

    MOST_NEW_LOADS = 8

    def crowded(self, sources, rewires):
        """New nets taken from existing gate outputs that would gain more
        than MOST_NEW_LOADS loads."""
        loads = defaultdict(int)
        for name in self.copied:
            master, connections = self.new.instances[name]
            cell = self.cells[master]
            for pin in cell.inputs:
                if pin in connections:
                    loads[connections[pin]] += 1
        for attach, new_net in rewires:
            loads[new_net] += 1
        return {net for net, count in loads.items() if count > self.MOST_NEW_LOADS and
                net in self.reused and self.resolved.get(net, ("",))[0] in ("base", "inverter") and
                leaf_key(self.new, net, self.cells) is None}

    def leaf(self, key, net):
        if key[0] == "const":
            return ("const", net)
        if key[0] == "port":
            if self.base.ports.get(key[1]) != "input":
                raise SystemExit(f"new input port {key[1]} is not in the frozen top")
            return ("base", key[1])
        instance, pin = key[1], key[2]
        if instance not in self.base.instances:
            self.new_registers.add(instance)
            return ("copy", net)
        base_net = self.base.instances[instance][1].get(pin)
        if base_net is None:
            raise SystemExit(f"{instance}/{pin} drives nothing in the frozen top")
        return ("base", base_net)


def cone_nets(netlist, net, cells):
    seen = set()
    stack = [net]
    while stack:
        top = stack.pop()
        if top in seen:
            continue
        seen.add(top)
        if leaf_key(netlist, top, cells) is not None:
            continue
        (name, pin), cell = netlist.driver_cell(top, cells)
        connections = netlist.instances[name][1]
        stack.extend(connections[p] for p in cell.inputs if p in connections)
    return seen


class Rectifier:
    """Finds where the new function enters each changed cone. From a changed
    endpoint it walks down the base and new netlists while their gates
    compute the same function of their distinct input nets, up to the order
    of those nets, and the base gate has no other load. It then rewires only
    the base pins whose nets differ from the new gate's, so that the base
    gates that already compute the new endpoint stay."""

    DEPTH = 40
    WIDEST = 6

    def __init__(self, base, new, database, cells, compiled, base_simulation, new_simulation):
        self.base = base
        self.new = new
        self.database = database
        self.cells = cells
        self.compiled = compiled
        self.base_simulation = base_simulation
        self.new_simulation = new_simulation
        self.known = {}
        self.orders = {}

    def run(self, changed):
        self.rewires = []
        self.pending = set()
        for key, base_net, new_net in changed:
            attach = [("port", key[1])] if key[0] == "port" else [("pin", key[1], key[2])]
            self.rectify(base_net, new_net, attach, 0)
        return self.pending

    def same(self, base_net, new_net):
        if self.base_simulation.value(base_net) != self.new_simulation.value(new_net):
            return False
        if (base_net, new_net) not in self.known:
            self.pending.add((base_net, new_net))
            return True
        return self.known[(base_net, new_net)]

    def gate(self, netlist, net):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        master, connections = netlist.instances[driver[0]]
        cell = self.cells[master]
        if cell.boundary or len(cell.outputs) != 1 or driver[1] != cell.outputs[0]:
            return None
        if any(connections.get(pin) is None for pin in cell.inputs):
            return None
        nets = []
        for pin in sorted(cell.inputs):
            if connections[pin] not in nets:
                nets.append(connections[pin])
        if len(nets) > self.WIDEST:
            return None
        return driver[0], master, connections, cell, nets

    def table(self, master, connections, nets, order):
        """Truth table of a gate over its distinct input nets, the i-th net
        taking variable order[i]."""
        cell = self.cells[master]
        rows = 1 << len(nets)
        variables = []
        for index in range(len(nets)):
            pattern = 0
            for row in range(rows):
                if row >> index & 1:
                    pattern |= 1 << row
            variables.append(pattern)
        values = {pin: variables[order[nets.index(connections[pin])]] for pin in cell.inputs}
        return evaluate(self.compiled[master][cell.outputs[0]], values) & ((1 << rows) - 1)

    def orders_for(self, old, fresh):
        """Orders of the base gate's nets under which it computes the new gate."""
        name, master, connections, cell, nets = old
        new_name, new_master, new_connections, new_cell, new_nets = fresh
        shape = lambda master, connections, nets: (master, tuple(nets.index(connections[pin]) for pin in sorted(self.cells[master].inputs)))
        key = (shape(master, connections, nets), shape(new_master, new_connections, new_nets))
        if key not in self.orders:
            target = self.table(new_master, new_connections, new_nets, list(range(len(new_nets))))
            self.orders[key] = [order for order in itertools.permutations(range(len(nets)))
                                if self.table(master, connections, nets, order) == target]
        return self.orders[key]

    def descend(self, base_net, new_net, attach):
        loads = sorted(self.base.loads.get(base_net, []))
        if attach[0][0] == "port":
            if loads:
                return None
        elif loads != sorted((point[1], point[2]) for point in attach):
            return None
        if base_net in self.base.ports and attach[0][0] == "pin":
            return None
        old = self.gate(self.base, base_net)
        fresh = self.gate(self.new, new_net)
        if old is None or fresh is None or len(old[4]) != len(fresh[4]):
            return None
        if self.database.net_of_driver(self.base, base_net) is None:
            return None
        best = None
        for order in self.orders_for(old, fresh):
            pairs = [(net, fresh[4][order[index]]) for index, net in enumerate(old[4])]
            score = sum(1 for old_net, new_input in pairs if self.same(old_net, new_input))
            if best is None or score > best[0]:
                best = (score, pairs)
        if best is None:
            return None
        return old[0], old[2], best[1]

    def rectify(self, base_net, new_net, attach, depth):
        found = self.descend(base_net, new_net, attach) if depth < self.DEPTH else None
        if found is not None:
            name, connections, pairs = found
            differing = [(old, fresh) for old, fresh in pairs if not self.same(old, fresh)]
            pins = {old: [pin for pin in sorted(connections) if connections[pin] == old and
                          self.cells[self.base.instances[name][0]].directions.get(pin) == "input"]
                    for old, fresh in differing}
            if all(self.database.pin_of(self.base, name, pin, old) is not None
                   for old, fresh in differing for pin in pins[old]):
                for old, fresh in differing:
                    self.rectify(old, fresh, [("pin", name, pin) for pin in pins[old]], depth + 1)
                return
        for point in attach:
            self.rewires.append((point, new_net))


class PatchedNetlist:
    """The base netlist with the changed endpoints driven by the patch, for the proof."""

    def __init__(self, base, new, patch, changed, rewires, cells):
        self.ports = dict(base.ports)
        self.instances = dict(base.instances)
        self.drivers = dict(base.drivers)
        self.loads = base.loads
        for name in patch.copied:
            master, connections = new.instances[name]
            cell = cells[master]
            mapped = {}
            for pin, net in connections.items():
                way = cell.directions.get(pin)
                if way == "output":
                    mapped[pin] = "eco:" + net
                elif way == "input":
                    mapped[pin] = self.name(patch.resolved[net])
            self.instances["eco:" + name] = (master, mapped)
            for pin, net in mapped.items():
                if cell.directions.get(pin) == "output":
                    self.drivers[net] = ("eco:" + name, pin)
        for source, name in patch.inverters.items():
            self.instances["eco:" + name] = (INVERTER, {"A": source, "Y": "eco:inverse:" + source})
            self.drivers["eco:inverse:" + source] = ("eco:" + name, "Y")
        for name in patch.new_registers:
            master, connections = new.instances[name]
            cell = cells[master]
            mapped = {pin: "eco:" + net for pin, net in connections.items() if cell.directions.get(pin) == "output"}
            self.instances[name] = (master, mapped)
            for pin, net in mapped.items():
                self.drivers[net] = (name, pin)
        port_nets = {}
        for attach, new_net in rewires:
            net = self.name(patch.resolved[new_net])
            if attach[0] == "port":
                port_nets[attach[1]] = net
            else:
                master, connections = self.instances[attach[1]]
                connections = dict(connections)
                connections[attach[2]] = net
                self.instances[attach[1]] = (master, connections)
        self.points = []
        for key, base_net, new_net in changed:
            if key[0] == "port":
                net = port_nets.get(key[1], key[1])
            elif key[1] in base.instances:
                net = self.instances[key[1]][1].get(key[2])
            else:
                net = self.name(patch.resolved[new_net])
            self.points.append((key, net, new_net))

    @staticmethod
    def name(resolution):
        kind, net = resolution
        if kind == "copy":
            return "eco:" + net
        if kind == "inverter":
            return "eco:inverse:" + net
        return net

    def driver_cell(self, net, cells):
        driver = self.drivers.get(net)
        if driver is None:
            return None, None
        return driver, cells[self.instances[driver[0]][0]]


# -----------------------------------------------------------------------------
# Tcl output
# -----------------------------------------------------------------------------
def tcl_word(name):
    return "{" + name + "}"


def write_tcl(path, base, new, database, patch, rewires, removed_registers, cells):
    layout = database.netlist
    db = lambda name: database_name(name, layout.escaped)
    flat = lambda name: name.strip("_").replace("[", "_").replace("]", "_").replace(".", "_").replace("$", "_")
    cell_name = lambda name: "eco_" + flat(name)
    net_name = lambda name: "eco_net_" + flat(name)

    def net_word(resolution):
        kind, net = resolution
        if kind == "copy":
            return tcl_word(net_name(net))
        if kind == "const":
            return tcl_word(net_name("tie" + ("1" if net == "1'b1" else "0")))
        if kind == "inverter":
            return tcl_word(net_name(patch.inverters[net]))
        mapped = database.net_of_driver(base, net)
        if mapped is None:
            raise SystemExit(f"base net {net} has no counterpart in the routed top")
        return tcl_word(db(mapped))

    lines = []
    cells_out, nets_out, pins_out = [], set(), []
    for name in sorted(patch.copied):
        master, connections = new.instances[name]
        cell = cells[master]
        cells_out.append(f"  {{{tcl_word(cell_name(name))} {master}}}")
        for pin in sorted(connections):
            way = cell.directions.get(pin)
            if way == "output":
                nets_out.add(net_name(connections[pin]))
                pins_out.append(f"  {{{tcl_word(cell_name(name))} {pin} {tcl_word(net_name(connections[pin]))}}}")
            elif way == "input":
                word = net_word(patch.resolved[connections[pin]])
                pins_out.append(f"  {{{tcl_word(cell_name(name))} {pin} {word}}}")

    for source, name in sorted(patch.inverters.items(), key=lambda item: item[1]):
        cells_out.append(f"  {{{tcl_word(cell_name(name))} {INVERTER}}}")
        pins_out.append(f"  {{{tcl_word(cell_name(name))} A {net_word(('base', source))}}}")
        pins_out.append(f"  {{{tcl_word(cell_name(name))} Y {tcl_word(net_name(name))}}}")
        nets_out.add(net_name(name))

    registers_out = []
    for name in sorted(patch.new_registers):
        master, connections = new.instances[name]
        registers_out.append(f"  {{{tcl_word(db(name))} {master} {{{' '.join(clock_way(new, name, cells))}}}}}")

    constants = sorted({net for kind, net in patch.resolved.values() if kind == "const"})
    ties_out = []
    for net in constants:
        tie = "TIEHIx1_ASAP7_75t_R" if net == "1'b1" else "TIELOx1_ASAP7_75t_R"
        pin = "H" if net == "1'b1" else "L"
        word = "tie" + ("1" if net == "1'b1" else "0")
        ties_out.append(f"  {{{tcl_word(cell_name(word))} {tie} {pin} {tcl_word(net_name(word))}}}")
        nets_out.add(net_name(word))

    rewires_out = []
    for attach, new_net in rewires:
        if attach[0] == "pin":
            base_net = base.instances[attach[1]][1][attach[2]]
            pin = database.pin_of(base, attach[1], attach[2], base_net) or attach[2]
            attach = ("pin", attach[1], pin)
        point = database.attach_point(attach)
        if point is None:
            raise SystemExit(f"{' '.join(attach[1:])} is not in the routed top")
        word = net_word(patch.resolved[new_net])
        if point[0] == "port":
            rewires_out.append(f"  {{{{}} {tcl_word(point[1])} {word}}}")
        else:
            rewires_out.append(f"  {{{tcl_word(db(point[1]))} {point[2]} {word}}}")

    # Endpoints of registers that only the new netlist has
    for name in sorted(patch.new_registers):
        master, connections = new.instances[name]
        cell = cells[master]
        for pin in sorted(connections):
            if pin in cell.clock_pins:
                continue
            way = cell.directions.get(pin)
            if way == "output":
                pins_out.append(f"  {{{tcl_word(db(name))} {pin} {tcl_word(net_name(connections[pin]))}}}")
                nets_out.add(net_name(connections[pin]))
            elif way == "input":
                pins_out.append(f"  {{{tcl_word(db(name))} {pin} {net_word(patch.resolved[connections[pin]])}}}")

    lines.append("# Generated by scripts/eco_cones.py from")
    lines.append(f"#   {base.path}")
    lines.append(f"#   {new.path}")
    lines.append(f"#   {layout.path}")
    lines.append("")
    lines.append("set eco_cells {\n" + "\n".join(cells_out) + "\n}")
    lines.append("set eco_ties {\n" + "\n".join(ties_out) + "\n}")
    lines.append("set eco_registers {\n" + "\n".join(registers_out) + "\n}")
    lines.append("set eco_nets {\n" + "\n".join(f"  {tcl_word(net)}" for net in sorted(nets_out)) + "\n}")
    lines.append("set eco_pins {\n" + "\n".join(pins_out) + "\n}")
    lines.append("set eco_rewires {\n" + "\n".join(rewires_out) + "\n}")
    lines.append("set eco_kept_registers {\n" + "\n".join(f"  {tcl_word(db(name))}" for name in sorted(removed_registers)) + "\n}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def clock_way(netlist, name, cells):
    """Clock gates passed from a register's clock pin to its port, as
    setup.tcl's clock_source gives them."""
    master, connections = netlist.instances[name]
    clock_pins = [pin for pin in cells[master].clock_pins if pin in connections]
    if not clock_pins:
        raise SystemExit(f"new register {name} has no clock pin")
    net = connections[clock_pins[0]]
    way = []
    for depth in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            way.append(net)
            return way
        instance, pin = driver
        driver_master, driver_connections = netlist.instances[instance]
        if driver_master.startswith("ICG"):
            way.append(database_name(instance, netlist.escaped))
            net = driver_connections["CLK"]
        elif driver_master.startswith("BUF"):
            net = driver_connections["A"]
        elif driver_master.startswith("INV"):
            way.append("INV")
            net = driver_connections["A"]
        else:
            raise SystemExit(f"clock of new register {name} comes from {driver_master}")
    raise SystemExit(f"clock of new register {name} is too deep")


# -----------------------------------------------------------------------------
# New netlist with the routed top's scan
# -----------------------------------------------------------------------------
# The layout tool takes a routed design onto a new netlist by itself, and
# keeps what still serves. Synthesis has no scan, so each register that the
# routed top holds as a scan flip-flop takes that cell and its scan input
# here, and the top's own scan outputs come from the same registers, so
# that only the functional change is left to the tool.
def verilog_name(net, netlist):
    if net in CONSTANTS or net not in netlist.escaped:
        return net
    return "\\" + net + " "


def scan_source(database, new, net):
    """The new netlist's net for a scan link of the routed top. A register
    that the new netlist drops leaves its chain, which then runs from the
    register before it."""
    for depth in range(16):
        source = database.source(net)
        driver = database.netlist.drivers.get(source)
        if driver is None:
            if source not in database.netlist.ports:
                raise SystemExit(f"scan net {source} of the routed top has no driver")
            return source
        if driver[0] in new.instances:
            return new.instances[driver[0]][1][driver[1]]
        connections = database.netlist.instances[driver[0]][1]
        if "SI" not in connections:
            raise SystemExit(f"scan net {source} comes from {driver[0]}, which the new netlist lacks")
        net = connections["SI"]
    raise SystemExit(f"scan link {net} passes too many dropped registers")


def write_scan_netlist(path, new, database, cells):
    layout = database.netlist
    instances = dict(new.instances)
    for name, (master, connections) in layout.instances.items():
        if "SI" not in connections or "SE" not in connections or name not in new.instances:
            continue
        new_master, new_connections = new.instances[name]
        merged = dict(new_connections)
        merged["SE"] = "scan_en"
        merged["SI"] = scan_source(database, new, connections["SI"])
        instances[name] = (master, merged)
    for port in sorted(port for port, way in layout.ports.items() if way == "output" and port.startswith("scan_out")):
        driver = new.drivers.get(port)
        if driver is None or layout.drivers.get(port) is None:
            continue
        master, connections = instances[driver[0]]
        if cells[master].boundary:
            continue
        if not master.startswith("BUF"):
            raise SystemExit(f"scan output {port} comes from {master} in the new netlist")
        instances[driver[0]] = (master, dict(connections, A=scan_source(database, new, port)))

    # Synthesis numbers its gates afresh, so a gate of the new netlist can
    # carry the name of another gate of the routed top, and the layout tool
    # pairs cells by name. Such gates take a new name, and only registers,
    # macros and blocks keep theirs.
    renamed = {}
    for name, (master, connections) in instances.items():
        cell = cells[master]
        if name in layout.instances and not (cell.sequential or cell.block or cell.boundary):
            renamed[name] = "eco" + name.lstrip("\\")
    for old_name, new_name in renamed.items():
        instances[new_name] = instances.pop(old_name)

    lines = []
    ports = []
    for port in new.ports:
        bus = port.split("[")[0]
        if bus not in ports:
            ports.append(bus)
    lines.append("module " + new.top + "(" + ", ".join(ports) + ");")
    for bus in ports:
        if bus in new.ranges:
            msb, lsb = new.ranges[bus]
            lines.append(f"  {new.ports[f'{bus}[{msb}]']} [{msb}:{lsb}] {bus};")
        else:
            lines.append(f"  {new.ports[bus]} {bus};")
    nets = set()
    for master, connections in instances.values():
        nets |= set(connections.values())
    for net in sorted(nets):
        if net not in new.ports and net not in CONSTANTS:
            lines.append(f"  wire {verilog_name(net, new)};")
    for name, (master, connections) in instances.items():
        scalars = []
        buses = defaultdict(dict)
        for pin, net in connections.items():
            if pin in cells[master].directions and "[" not in pin:
                scalars.append(f".{pin}({verilog_name(net, new)})")
            else:
                bus, index = pin[:-1].split("[")
                buses[bus][int(index)] = net
        for bus, bits in buses.items():
            nets = ", ".join(verilog_name(bits[index], new) for index in sorted(bits, reverse=True))
            scalars.append(f".{bus}({{ {nets} }})")
        lines.append(f"  {master} {verilog_name(name, new)} (" + ", ".join(scalars) + ");")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Changed fan-in cones between two netlists of one top")
    parser.add_argument("--base", required=True, help="synthesized netlist of the frozen top")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched top")
    parser.add_argument("--layout", required=True, help="netlist of the routed frozen top")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl patch for the layout")
    parser.add_argument("--report", required=True)
    parser.add_argument("--scan-netlist", help="the new netlist with the routed top's scan flip-flops and chains")
    arguments = parser.parse_args()

    cells = {}
    read_lef_pins(arguments.lef, cells)
    read_liberty(arguments.liberty, cells)
    compiled = compile_functions(cells)

    base = Netlist(arguments.base, cells)
    new = Netlist(arguments.new, cells)
    layout = Netlist(arguments.layout, cells)
    database = Database(layout, cells)

    if arguments.scan_netlist:
        write_scan_netlist(arguments.scan_netlist, new, database, cells)

    report = open(arguments.report, "w")
    base_points = endpoints(base, cells)
    new_points = endpoints(new, cells)
    removed_registers = sorted({key[1] for key in base_points if key[0] == "pin" and key[1] not in new.instances})
    added = sorted(key for key in new_points if key not in base_points)
    if any(key[0] == "port" for key in added):
        raise SystemExit("the patched top has new output ports")
    if any(key[1] in base.instances for key in added):
        raise SystemExit("the patched top connects new pins of existing cells")

    # Synthesis maps the whole top again around a small change, so cones are
    # compared by function, never by gates. Simulation first: a differing
    # value is a change for certain.
    base_simulation = Simulation(base, cells, compiled)
    new_simulation = Simulation(new, cells, compiled)
    same, changed = [], []
    for key, new_net in sorted(new_points.items()):
        if key not in base_points:
            continue
        base_net = base_points[key]
        point = (key, base_net, new_net)
        if base_simulation.value(base_net) == new_simulation.value(new_net):
            same.append(point)
        else:
            changed.append(point)
    report.write(f"endpoints compared        {len(same) + len(changed)}\n")
    report.write(f"differ in simulation      {len(changed)}\n")

    # The rest are proved, and any that the proof refuses count as changed.
    with tempfile.TemporaryDirectory() as work:
        refused = prove(base, new, cells, compiled, same, work, report)
    changed.extend(refused)
    changed.sort()
    report.write(f"differ by proof           {len(refused)}\n")
    report.write(f"changed endpoints         {len(changed)}\n")
    report.write(f"new endpoints             {len(added)}\n")
    report.write(f"registers left unused     {len(removed_registers)}\n")

    # Every base net is simulated, so that the patch can take an existing net
    # wherever the new netlist computes the same function.
    for net in list(base.drivers) + [port for port, way in base.ports.items() if way == "input"]:
        base_simulation.value(net)
    patch = Patch(base, new, database, cells, base_simulation.values, new_simulation)

    # The patch is proved against the new netlist, and a cone whose proof
    # fails is copied again without taking existing nets.
    for key, base_net, new_net in changed:
        if key[0] == "pin" and key[2] in cells[base.instances[key[1]][0]].clock_pins:
            raise SystemExit(f"the clock of {key[1]} changes, which the patch does not follow")
    targets = changed + [(key, None, new_points[key]) for key in added if key[0] == "pin"]
    rectifier = Rectifier(base, new, database, cells, compiled, base_simulation, new_simulation)
    with tempfile.TemporaryDirectory() as work:
        # The walk down the cones takes nets of equal simulation as equal
        # until they are proved, and runs again where a proof fails.
        for round in range(20):
            pending = sorted(rectifier.run(changed))
            if not pending:
                break
            pairs = [(("pair", index), base_net, new_net) for index, (base_net, new_net) in enumerate(pending)]
            wrong = {point[0] for point in prove(base, new, cells, compiled, pairs, work, report)}
            for key, base_net, new_net in pairs:
                rectifier.known[(base_net, new_net)] = key not in wrong
        else:
            raise SystemExit("the walk down the changed cones did not settle")
        rewires = rectifier.rewires
        report.write(f"pins rewired              {len(rewires)}\n")

        # Each existing net that the patch may take is proved to carry the
        # new net's function, or its inverse, since equal simulation alone
        # can hide a rare difference.
        sources = [new_net for attach, new_net in rewires] + [new_points[key] for key in added if key[0] == "pin"]
        cone = set()
        for net in sources:
            cone |= cone_nets(new, net, cells)
        pairs = patch.candidate_pairs(cone)
        patch.learn(pairs, prove(base, new, cells, compiled, pairs, work, report))

        for attempt in range(10):
            # An existing gate drives its own loads and is kept as it is, so
            # a net of it that would gain many loads is not taken: its new
            # driver is copied, which the repair may size and buffer.
            for crowded in range(20):
                patch.reset()
                brought = []
                for net in sources:
                    before = len(patch.copied)
                    patch.resolve(net)
                    brought.append((len(patch.copied) - before, net))
                crowded_nets = patch.crowded(sources, rewires)
                if not crowded_nets:
                    break
                patch.banned |= crowded_nets
            patched = PatchedNetlist(base, new, patch, targets, rewires, cells)
            wrong = prove(patched, new, cells, compiled, patched.points, work, report)
            if not wrong:
                break
            report.write(f"patch refused at {len(wrong)} endpoints, copied again without shared nets\n")
            for key, patched_net, new_net in wrong:
                patch.banned |= cone_nets(new, new_net, cells)
        else:
            raise SystemExit("the patch could not be proved against the new netlist")

    report.write(f"gates copied              {len(patch.copied)}\n")
    report.write(f"inverters added           {len(patch.inverters)}\n")
    report.write(f"existing nets taken       {len(set(patch.reused.values()))}\n")
    report.write(f"new registers             {len(patch.new_registers)}\n")
    report.write("\nRewired pins, with the gates that each one's new cone brought first\n")
    for (attach, new_net), (count, net) in zip(rewires, brought):
        report.write(f"  {count:5d}  {' '.join(attach[1:])}  {new_net}\n")
    report.write("\nChanged endpoints\n")
    for key, base_net, new_net in changed:
        report.write("  " + " ".join(key[1:]) + "\n")
    for name in removed_registers:
        report.write(f"  unused register kept on its chain: {name}\n")
    report.close()

    write_tcl(arguments.out, base, new, database, patch, rewires, removed_registers, cells)


if __name__ == "__main__":
    main()
