#!/usr/bin/env python3
"""Netlist reading, structural keys and simulation for the ECO scripts, and the cone copy of the first attempt."""

import argparse
import collections
import fnmatch
import glob
import gzip
import os
import random
import re
import subprocess
import sys
import tempfile
import threading

# Liberty


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r"\s*\"?([\w]+)\"?\s*\)", chunk).group(1)
            sequential = bool(re.search(r"\b(ff|latch)\s*\(|clock_gating_integrated_cell", chunk))
            inputs = []
            outputs = {}
            for pin_chunk in re.split(r"\n\s*pin\s*\(", chunk)[1:]:
                pin = re.match(r"\s*\"?(\w+)\"?\s*\)", pin_chunk).group(1)
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_chunk)
                direction = direction.group(1) if direction else ""
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_chunk)
                if direction == "input":
                    inputs.append(pin)
                elif direction == "output":
                    outputs[pin] = function.group(1) if function else None
            cells[name] = {"inputs": inputs, "outputs": outputs, "sequential": sequential}
    return cells


def compile_function(expression, inputs):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\)\s*\(", ") & (", text)
    return eval("lambda " + ",".join(inputs) + ": " + text) if inputs else eval("lambda: " + text)


class CellClass:
    """Logic of one output of a combinational cell, shared by every drive strength and Vt."""

    def __init__(self, inputs, table):
        self.inputs = inputs
        self.table = table
        width = 1 << len(inputs)
        mask = (1 << width) - 1
        self.buffer = len(inputs) == 1 and table == 0b10
        self.inverter = len(inputs) == 1 and table == 0b01
        self.constant = None if inputs else table & 1
        # pins that can swap without changing the function
        groups = []
        for i in range(len(inputs)):
            for group in groups:
                if swap_table(table, len(inputs), group[0], i) == table:
                    group.append(i)
                    break
            else:
                groups.append([i])
        self.groups = groups
        del mask


def swap_table(table, count, a, b):
    result = 0
    for row in range(1 << count):
        bit_a = (row >> a) & 1
        bit_b = (row >> b) & 1
        swapped = row & ~((1 << a) | (1 << b)) | (bit_b << a) | (bit_a << b)
        if (table >> swapped) & 1:
            result |= 1 << row
    return result


def cell_classes(liberty):
    classes = {}
    for name, cell in liberty.items():
        if cell["sequential"]:
            continue
        for pin, expression in cell["outputs"].items():
            if expression is None:
                continue
            inputs = cell["inputs"]
            function = compile_function(expression, inputs)
            width = 1 << len(inputs)
            mask = (1 << width) - 1
            patterns = []
            for i in range(len(inputs)):
                value = 0
                for row in range(width):
                    if (row >> i) & 1:
                        value |= 1 << row
                patterns.append(value)
            try:
                table = function(*patterns) & mask
            except NameError:
                continue
            classes[(name, pin)] = CellClass(list(inputs), table)
    return classes


# Structural Verilog


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("module", "endmodule", "wire", "supply0", "supply1"):
                if word == "endmodule" and statement != "endmodule":
                    statement = statement[len("endmodule"):].strip()
                    word = statement.split(None, 1)[0]
                else:
                    continue
            if word in ("input", "output"):
                for name in bus_names(statement[len(word):]):
                    (self.inputs if word == "input" else self.outputs).append(name)
            elif word == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.aliases[net_name(left)] = net_name(right)
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise ValueError(f"{path}: cannot read '{statement[:80]}'")
                master, name, body = match.groups()
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
                    if net:
                        pins[pin] = net_name(net)
                self.instances[name.lstrip("\\")] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    constant = re.match(r"\d*'[bh]([01])$", text)
    if constant:
        return "1'b" + constant.group(1)
    return re.sub(r"\s+", "", text)


def bus_names(text):
    names = []
    text = text.strip()
    match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text, re.S)
    if match:
        high, low, rest = int(match.group(1)), int(match.group(2)), match.group(3)
        for item in rest.split(","):
            item = net_name(item)
            for bit in range(min(high, low), max(high, low) + 1):
                names.append(f"{item}[{bit}]")
    else:
        for item in text.split(","):
            names.append(net_name(item))
    return names


# Structural keys


class Design:
    """Nets of one netlist, each with a key that is equal for equal structure over matching registers."""

    def __init__(self, netlist, liberty, classes, table, flop_names=None):
        self.netlist = netlist
        self.liberty = liberty
        self.classes = classes
        self.table = table
        self.flop_names = flop_names or {}
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            cell = liberty.get(master)
            for pin, net in pins.items():
                net = netlist.resolve(net)
                if cell and pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        for port in netlist.inputs:
            self.driver[port] = ("PORT", port)
        for port in netlist.outputs:
            self.sinks[netlist.resolve(port)].append(("PORT", port))
        self.keys = {}

    def kind(self, name):
        master = self.netlist.instances[name][0]
        cell = self.liberty.get(master)
        if cell is None:
            return "macro"
        if master.startswith("TIE"):
            return "tie"
        if cell["sequential"]:
            if master.startswith("ICG"):
                return "gate"
            if "D" in cell["inputs"] and ("QN" in cell["outputs"] or "Q" in cell["outputs"]):
                return "latch" if master.startswith("DLL") or master.startswith("DHL") else "flop"
            return "macro"
        if not cell["inputs"] and not cell["outputs"]:
            return "physical"
        return "logic"

    def flop_name(self, name):
        return self.flop_names.get(name, name)

    def key(self, net):
        net = self.netlist.resolve(net)
        if net in self.keys:
            return self.keys[net]
        if net.startswith("1'b"):
            result = self.table.get(("C", int(net[3])))
        elif net not in self.driver:
            result = self.table.get(("FLOAT", net))
        else:
            name, pin = self.driver[net]
            if name == "PORT":
                result = self.table.get(("PI", pin))
            else:
                kind = self.kind(name)
                master, pins = self.netlist.instances[name]
                if kind == "tie":
                    result = self.table.get(("C", 1 if master.startswith("TIEHI") else 0))
                elif kind == "flop":
                    result = self.table.get(("FF", self.flop_name(name), pin))
                elif kind == "logic":
                    cell_class = self.classes[(master, pin)]
                    inputs = [self.key(pins[p]) if p in pins else self.table.get(("FLOAT", name, p))
                              for p in cell_class.inputs]
                    if cell_class.buffer:
                        result = inputs[0]
                    elif cell_class.inverter:
                        inner = self.table.item(inputs[0])
                        result = inner[1] if inner[0] == "INV" else self.table.get(("INV", inputs[0]))
                    elif cell_class.constant is not None:
                        result = self.table.get(("C", cell_class.constant))
                    else:
                        ordered = tuple(tuple(sorted(inputs[i] for i in group)) for group in cell_class.groups)
                        result = self.table.get(("G", len(cell_class.inputs), cell_class.table, ordered))
                else:
                    result = self.table.get((kind.upper(), name, pin))
        self.keys[net] = result
        return result

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.netlist.instances.items():
            kind = self.kind(name)
            if kind == "flop" and "D" in pins:
                points[("D", self.flop_name(name))] = (name, "D")
            elif kind == "gate" and "ENA" in pins:
                points[("E", name)] = (name, "ENA")
            elif kind == "macro":
                for pin in pins:
                    if pin not in self.liberty.get(master, {"outputs": {}})["outputs"]:
                        points[("M", name, pin)] = (name, pin)
        for port in self.netlist.outputs:
            points[("PO", port)] = ("PORT", port)
        return points

    def pin_net(self, point):
        name, pin = point
        if name == "PORT":
            return self.netlist.resolve(pin)
        return self.netlist.resolve(self.netlist.instances[name][1][pin])


# Simulation
#
# Random words alone never make two 46-bit addresses equal, so in each pattern a bus is either random, mostly
# zeros or mostly ones, with sparse random bits. Compares then come out both ways. A net that is constant in
# simulation is never matched on its signature alone, and ABC proves the result.

PATTERNS = 8192
ALL = (1 << PATTERNS) - 1


EQUAL_TO = {}


def find_compares(design):
    """Registers and inputs that meet at an XOR or XNOR, so that simulation can make them equal."""
    parent = {}

    def root(item):
        while parent.get(item, item) != item:
            item = parent[item]
        return item

    for name, (master, pins) in design.netlist.instances.items():
        if design.kind(name) != "logic":
            continue
        for pin in design.liberty[master]["outputs"]:
            cell_class = design.classes.get((master, pin))
            if cell_class is None or len(cell_class.inputs) != 2 or cell_class.table not in (0b0110, 0b1001):
                continue
            items = [design.table.item(design.key(pins[p])) for p in cell_class.inputs if p in pins]
            if len(items) == 2 and all(i[0] in ("PI", "FF") for i in items):
                a, b = root(items[0]), root(items[1])
                if a != b:
                    parent[max(a, b, key=repr)] = min(a, b, key=repr)
    EQUAL_TO.clear()
    for item in parent:
        if root(item) != item:
            EQUAL_TO[item] = root(item)


def boundary_value(item):
    own = own_value(item)
    if item not in EQUAL_TO:
        return own
    # Each bus follows its compare partner in a quarter of the patterns
    group = re.sub(r"\[\d+\](_reg)?$", "", str(item[1]))
    masks = random.Random("equal " + group)
    mask = masks.getrandbits(PATTERNS) & masks.getrandbits(PATTERNS)
    return (own & ~mask) | (own_value(EQUAL_TO[item]) & mask)


def own_value(item):
    # Bits of one bus share their mode in each pattern
    group = re.sub(r"\[\d+\](_reg)?$", "", str(item[1])) if len(item) > 1 else ""
    modes = random.Random("group " + group)
    dense = modes.getrandbits(PATTERNS)
    ones = modes.getrandbits(PATTERNS) & ~dense
    zeros = ALL & ~dense & ~ones
    generator = random.Random(repr(item))
    words = [generator.getrandbits(PATTERNS) for _ in range(9)]
    sparse = words[1] & words[2] & words[3] & words[4] & words[5] & words[6] & words[7] & words[8]
    return (words[0] & dense) | (~sparse & ones & ALL) | (sparse & zeros)


def simulate(design):
    values = {}
    functions = {}

    def value(net):
        net = design.netlist.resolve(net)
        if net in values:
            return values[net]
        item = design.table.item(design.key(net))
        if item[0] == "C":
            result = ALL if item[1] else 0
        elif item[0] in ("PI", "FF", "MACRO", "GATE", "LATCH", "FLOAT"):
            result = boundary_value(item)
        else:
            name, pin = design.driver[net]
            master, pins = design.netlist.instances[name]
            cell_class = design.classes[(master, pin)]
            if (master, pin) not in functions:
                functions[(master, pin)] = compile_function(design.liberty[master]["outputs"][pin],
                                                            cell_class.inputs)
            result = functions[(master, pin)](*[value(pins[p]) for p in cell_class.inputs]) & ALL
        values[net] = result
        return result

    design.value = value
    return values


class KeyTable:
    def __init__(self):
        self.ids = {}
        self.items = []

    def get(self, item):
        if item not in self.ids:
            self.ids[item] = len(self.items)
            self.items.append(item)
        return self.ids[item]

    def item(self, key):
        return self.items[key]


def unnamed_flop_map(old, new):
    """Pairs flops that synthesis left without a register name by the named registers around them."""
    def fingerprint(design, name):
        support = set()
        stack = [design.pin_net((name, "D"))]
        seen = set()
        while stack:
            net = design.netlist.resolve(stack.pop())
            if net in seen:
                continue
            seen.add(net)
            item = design.table.item(design.key(net))
            if item[0] in ("PI", "FF", "MACRO", "GATE", "LATCH"):
                support.add(item if item[0] != "FF" or item[1].endswith("_reg") else ("FF",))
            elif item[0] not in ("C", "FLOAT"):
                cell, pin = design.driver[net]
                master, pins = design.netlist.instances[cell]
                stack.extend(pins[p] for p in design.classes[(master, pin)].inputs)
        loads = set()
        stack = [design.pin_net((name, "QN"))]
        seen = set()
        while stack:
            net = design.netlist.resolve(stack.pop())
            if net in seen:
                continue
            seen.add(net)
            # Scan connections are the database's alone, so only functional loads count
            for cell, pin in design.sinks.get(net, []):
                if cell == "PORT":
                    if not pin.startswith("scan_out"):
                        loads.add(cell + pin)
                elif design.kind(cell) == "logic":
                    master, pins = design.netlist.instances[cell]
                    stack.extend(n for p, n in pins.items() if p in design.liberty[master]["outputs"])
                elif design.kind(cell) == "flop" and cell.endswith("_reg") and pin == "D":
                    loads.add(cell)
        return (frozenset(support), frozenset(loads))

    def unnamed(design):
        return [n for n in design.netlist.instances if design.kind(n) == "flop" and not n.endswith("_reg")]

    old_prints = collections.defaultdict(list)
    for name in unnamed(old):
        old_prints[fingerprint(old, name)].append(name)
    new_prints = collections.defaultdict(list)
    for name in unnamed(new):
        new_prints[fingerprint(new, name)].append(name)
    pairs = {}
    for print_, names in new_prints.items():
        if len(names) == 1 and len(old_prints.get(print_, [])) == 1:
            pairs[names[0]] = old_prints[print_][0]
    return pairs


# Patch


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Patch:
    def __init__(self, old, new, prefix):
        self.old = old
        self.new = new
        self.prefix = prefix
        self.cells = []
        self.nets = []
        self.connections = []
        self.rewires = []
        self.flops = []
        self.made = {}
        self.old_by_key = {}
        for net, (name, pin) in old.driver.items():
            key = old.key(net)
            best = self.old_by_key.get(key)
            rank = 0 if name == "PORT" or old.kind(name) != "logic" else (
                1 if not old.classes[(old.netlist.instances[name][0], pin)].buffer else 2)
            if best is None or rank < best[0]:
                self.old_by_key[key] = (rank, net, ("old", name, pin))
        self.old_by_value = {}
        for rank, net, reference in self.old_by_key.values():
            value = old.value(net)
            if value in (0, ALL):
                continue
            best = self.old_by_value.get(value)
            if best is None or rank < best[0]:
                self.old_by_value[value] = (rank, net, reference)
        self.value_matches = []
        self.blocked = set()

    def old_reference(self, key):
        entry = self.old_by_key.get(key)
        if entry is None or entry[1] in self.blocked:
            return None
        return entry[2]

    def substitute(self, target, new_net, inverted=False):
        """Moves every load of an old net onto a net that carries the new net's function."""
        stack = [target]
        while stack:
            net = stack.pop()
            if net in self.blocked:
                continue
            self.blocked.add(net)
            for name, pin in self.old.sinks.get(net, []):
                if name != "PORT" and self.old.kind(name) == "logic":
                    master, pins = self.old.netlist.instances[name]
                    stack.extend(self.old.netlist.resolve(n) for p, n in pins.items()
                                 if p in self.old.liberty[master]["outputs"])
        reference = self.build(new_net)
        if inverted:
            # The database holds the complement of the signal, so its loads get an inverter of the new one
            cell_name = f"{self.prefix}cell_{len(self.cells)}"
            output = f"{self.prefix}net_{len(self.nets)}"
            self.cells.append((cell_name, "INVx1_ASAP7_75t_R"))
            self.nets.append(output)
            self.connections.append((cell_name, "A", reference))
            self.connections.append((cell_name, "Y", ("new", output)))
            reference = ("new", output)
        for sink in self.old.sinks.get(target, []):
            self.rewires.append((sink, reference))

    def build(self, net):
        """Returns a reference to a net of the patched database that carries the new net's function."""
        net = self.new.netlist.resolve(net)
        key = self.new.key(net)
        if self.old_reference(key):
            return self.old_reference(key)
        if net in self.made:
            return self.made[net]
        value = self.new.value(net)
        if value in self.old_by_value and self.old_by_value[value][1] not in self.blocked:
            reference = self.old_by_value[value][2]
            self.made[net] = reference
            self.value_matches.append((net, reference))
            return reference
        if net in self.made:
            return self.made[net]
        name, pin = self.new.driver[net]
        if name == "PORT" or self.new.kind(name) != "logic":
            raise ValueError(f"new net {net} comes from {name} {pin}, which the database lacks")
        master, pins = self.new.netlist.instances[name]
        cell_name = f"{self.prefix}cell_{len(self.cells)}"
        net_name_new = f"{self.prefix}net_{len(self.nets)}"
        self.cells.append((cell_name, master))
        self.nets.append(net_name_new)
        reference = ("new", net_name_new)
        self.made[net] = reference
        for input_pin, input_net in pins.items():
            if input_pin == pin:
                continue
            self.connections.append((cell_name, input_pin, self.build(input_net)))
        self.connections.append((cell_name, pin, reference))
        return reference

    def add_flop(self, name):
        master, pins = self.new.netlist.instances[name]
        scan_master = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)
        net_q = f"{self.prefix}net_{len(self.nets)}"
        self.nets.append(net_q)
        clock = self.clock_source(pins["CLK"])
        self.flops.append([name, scan_master, net_q, clock, None])
        key = self.new.key(self.new.netlist.resolve(pins["QN"]))
        self.old_by_key[key] = (0, net_q, ("new", net_q))

    def clock_source(self, net):
        net = self.new.netlist.resolve(net)
        name, pin = self.new.driver.get(net, ("PORT", net))
        if name == "PORT":
            return ("port", pin)
        if self.new.kind(name) == "gate":
            if name not in self.old.netlist.instances:
                raise ValueError(f"new clock gate {name}: the database lacks it")
            return ("gate", name)
        raise ValueError(f"clock of a new flop comes from {name}")


def patched_netlist(netlist, patches):
    """The netlist with the patches' edits applied, for a second look."""
    result = Netlist.__new__(Netlist)
    result.inputs = list(netlist.inputs)
    result.outputs = list(netlist.outputs)
    result.aliases = dict(netlist.aliases)
    result.instances = dict(netlist.instances)
    original = netlist.instances

    def net_of(reference):
        if reference[0] == "new":
            return reference[1]
        _, name, pin = reference
        if name == "PORT":
            return pin
        return netlist.resolve(result.instances[name][1][pin]) if name not in original else \
            netlist.resolve(original[name][1][pin])

    for patch in patches:
        for name, master in patch.cells:
            result.instances[name] = (master, {})
        for name, pin, reference in patch.connections:
            result.instances[name][1][pin] = net_of(reference)
        for name, master, net_q, clock, data in patch.flops:
            result.instances[name] = (master, {"CLK": "clk", "QN": net_q, "D": net_of(data)})
        for (name, pin), reference in patch.rewires:
            if name == "PORT":
                result.aliases[pin] = net_of(reference)
                continue
            master, pins = result.instances[name]
            pins = dict(pins)
            pins[pin] = net_of(reference)
            result.instances[name] = (master, pins)
    return result


def unloaded(design):
    """Logic cells that drive nothing, directly or through other such cells."""
    fanout = {net: len(sinks) for net, sinks in design.sinks.items()}
    dead = set()
    changed = True
    while changed:
        changed = False
        for name, (master, pins) in design.netlist.instances.items():
            if name in dead or design.kind(name) != "logic":
                continue
            outputs = [design.netlist.resolve(n) for p, n in pins.items() if p in design.liberty[master]["outputs"]]
            if any(fanout.get(n, 0) for n in outputs):
                continue
            dead.add(name)
            changed = True
            for p, n in pins.items():
                if p not in design.liberty[master]["outputs"]:
                    n = design.netlist.resolve(n)
                    fanout[n] = fanout.get(n, 0) - 1
    return dead


def sweep(old, rewired_pins):
    """Cells of the old netlist that drive nothing once the rewired pins are moved."""
    fanout = {net: len(sinks) for net, sinks in old.sinks.items()}
    dead = []
    queue = []
    for point in rewired_pins:
        net = old.pin_net(point)
        fanout[net] -= 1
        if fanout[net] == 0:
            queue.append(net)
    while queue:
        net = queue.pop()
        if net not in old.driver:
            continue
        name, pin = old.driver[net]
        if name == "PORT" or old.kind(name) != "logic":
            continue
        master, pins = old.netlist.instances[name]
        outputs = [n for p, n in pins.items() if p in old.liberty[master]["outputs"]]
        if any(fanout.get(old.netlist.resolve(n), 0) for n in outputs):
            continue
        dead.append(name)
        for input_pin, input_net in pins.items():
            if input_pin in old.liberty[master]["outputs"]:
                continue
            input_net = old.netlist.resolve(input_net)
            fanout[input_net] -= 1
            if fanout[input_net] == 0:
                queue.append(input_net)
    return dead


def tcl_reference(reference):
    if reference[0] == "new":
        return "{new " + reference[1] + "}"
    _, name, pin = reference
    if name == "PORT":
        return "{port {" + db_name(pin) + "}}"
    return "{pin {" + db_name(name) + "} " + pin + "}"


# Equivalence by ABC


def cone_lines(design, points, prefix):
    """BLIF lines of the cones of the points; boundary nets are named by their key, so both designs share them."""
    lines = []
    names = {}

    def signal(net):
        net = design.netlist.resolve(net)
        if net in names:
            return names[net]
        key = design.key(net)
        item = design.table.item(key)
        if item[0] in ("PI", "FF", "MACRO", "GATE", "LATCH", "FLOAT"):
            names[net] = "k" + str(key)
            return names[net]
        if item[0] == "C":
            names[net] = f"{prefix}c{item[1]}"
            lines.append(f".names {names[net]}" + ("\n1" if item[1] else ""))
            return names[net]
        name, pin = design.driver[net]
        master, pins = design.netlist.instances[name]
        cell_class = design.classes[(master, pin)]
        inputs = [signal(pins[p]) for p in cell_class.inputs]
        names[net] = f"{prefix}{len(names)}"
        lines.append(".names " + " ".join(inputs + [names[net]]))
        for row in range(1 << len(inputs)):
            if (cell_class.table >> row) & 1:
                lines.append("".join(str((row >> i) & 1) for i in range(len(inputs))) + " 1")
        return names[net]

    outputs = [signal(design.pin_net(point)) for point in points]
    return lines, outputs


def blif_cone(design, points, path, inputs_order, outputs_order):
    lines, sources = cone_lines(design, points, "n")
    head = [".model cone", ".inputs " + " ".join(inputs_order), ".outputs " + " ".join(outputs_order)]
    for label, source in zip(outputs_order, sources):
        lines.append(f".names {source} {label}\n1 1")
    with open(path, "w") as handle:
        handle.write("\n".join(head + lines + [".end"]) + "\n")


def differing(old, new, pairs, abc, work):
    """Indices of the pairs (old point, new point) that ABC's fraiging cannot prove equal."""
    if not pairs:
        return []
    support = sorted(cone_support(old, [p[0] for p in pairs]) | cone_support(new, [p[1] for p in pairs]))
    old_lines, old_sources = cone_lines(old, [p[0] for p in pairs], "a")
    new_lines, new_sources = cone_lines(new, [p[1] for p in pairs], "b")
    outputs = [f"po{i}" for i in range(len(pairs))]
    lines = [".model miter", ".inputs " + " ".join(support), ".outputs " + " ".join(outputs)]
    lines += old_lines + new_lines
    for label, a, b in zip(outputs, old_sources, new_sources):
        lines.append(f".names {a} {b} {label}\n10 1\n01 1")
    path = os.path.join(work, "miter.blif")
    swept = os.path.join(work, "miter_swept.blif")
    with open(path, "w") as handle:
        handle.write("\n".join(lines + [".end"]) + "\n")
    result = subprocess.run([abc, "-c", f"read_blif {path}; strash; fraig -C 2000; write_blif {swept}"],
                            capture_output=True, text=True, timeout=3600)
    if not os.path.exists(swept):
        raise SystemExit(f"cone_copy.py: ABC fraig failed:\n{(result.stdout + result.stderr)[-2000:]}")
    with open(swept) as handle:
        text = handle.read().replace("\\\n", " ")
    constant = set()
    for block in re.split(r"\n(?=\.)", text):
        words = block.split()
        if words[:1] == [".names"] and len(words) in (2, 3) and words[1].startswith("po") and words[2:] in ([], ["0"]):
            constant.add(words[1])
    return [i for i, label in enumerate(outputs) if label not in constant]


def cone_support(design, points):
    support = set()
    seen = set()
    stack = [design.pin_net(point) for point in points]
    while stack:
        net = design.netlist.resolve(stack.pop())
        if net in seen:
            continue
        seen.add(net)
        item = design.table.item(design.key(net))
        if item[0] in ("PI", "FF", "MACRO", "GATE", "LATCH", "FLOAT"):
            support.add("k" + str(design.key(net)))
            continue
        if item[0] == "C":
            continue
        name, pin = design.driver[net]
        stack.extend(design.netlist.instances[name][1][p] for p in design.classes[
            (design.netlist.instances[name][0], pin)].inputs)
    return support


def abc_check(old, new, pairs, abc, work):
    """Proves each pair of endpoints (old point, new point) equal with ABC's cec, over matching registers."""
    if not pairs:
        return "nothing to prove"
    old_points = [p[0] for p in pairs]
    new_points = [p[1] for p in pairs]
    support = sorted(cone_support(old, old_points) | cone_support(new, new_points))
    outputs = [f"po{i}" for i in range(len(pairs))]
    old_path = os.path.join(work, "old_cone.blif")
    new_path = os.path.join(work, "new_cone.blif")
    blif_cone(old, old_points, old_path, support, outputs)
    blif_cone(new, new_points, new_path, support, outputs)
    result = subprocess.run([abc, "-c", f"cec {old_path} {new_path}"], capture_output=True, text=True,
                            timeout=1800)
    text = result.stdout + result.stderr
    if "Networks are equivalent" in text:
        return "equivalent"
    raise SystemExit(f"cone_copy.py: ABC cec does not prove the cones equal:\n{text[-2000:]}")


# Main


def load(args):
    paths = []
    for pattern in args.liberty:
        paths.extend(sorted(glob.glob(pattern)))
    if not paths:
        raise SystemExit("cone_copy.py: no Liberty file")
    liberty = read_liberty(paths)
    classes = cell_classes(liberty)
    table = KeyTable()
    old = Design(Netlist(args.old), liberty, classes, table)
    new = Design(Netlist(args.new), liberty, classes, table)
    find_compares(old)
    print(f"cone_copy.py: {len(EQUAL_TO)} register and input bits follow a compare partner in simulation")
    simulate(old)
    simulate(new)
    renames = unnamed_flop_map(old, new)
    if renames:
        new = Design(new.netlist, liberty, classes, table, flop_names=renames)
        simulate(new)
    return old, new


def compare(old, new, ignore, prove=None):
    old_points = old.endpoints()
    new_points = new.endpoints()
    for points in (old_points, new_points):
        for point in list(points):
            if point[0] == "PO" and any(fnmatch.fnmatchcase(point[1], pattern) for pattern in ignore):
                del points[point]

    # The flow splits clock gates into copies named NAME_cloneN after synthesis. Each copy's enable must
    # match the synthesized gate's enable, so it is compared with that endpoint.
    for points, other in ((old_points, new_points), (new_points, old_points)):
        for point in list(other):
            clone = re.fullmatch(r"(.+)_clone\d+", point[1]) if point[0] == "E" else None
            if clone and point not in points and ("E", clone.group(1)) in points:
                points[point] = points[("E", clone.group(1))]
    changed = []
    restructured = []
    added = []
    for point, where in sorted(new_points.items()):
        if point not in old_points:
            added.append(point)
            continue
        old_net = old.pin_net(old_points[point])
        new_net = new.pin_net(where)
        if old.key(old_net) == new.key(new_net):
            continue
        if old.value(old_net) != new.value(new_net):
            changed.append(point)
        else:
            restructured.append(point)
    removed = sorted(p for p in old_points if p not in new_points)
    if prove and restructured:
        pairs = [(old_points[p], new_points[p]) for p in restructured]
        found = differing(old, new, pairs, *prove)
        changed += [restructured[i] for i in found]
        restructured = [p for i, p in enumerate(restructured) if i not in set(found)]
    return old_points, new_points, changed, restructured, added, removed


def write_edits(path, patches, dead):
    with open(path, "w") as handle:
        handle.write("# Written by eco/cone_copy.py\n")
        handle.write("set eco_cells {\n")
        for patch in patches:
            for name, master in patch.cells:
                handle.write(f"    {{{name} {master}}}\n")
        handle.write("}\nset eco_nets {\n")
        for patch in patches:
            for name in patch.nets:
                handle.write(f"    {name}\n")
        handle.write("}\nset eco_flops {\n")
        for patch in patches:
            for name, master, net_q, clock, data in patch.flops:
                handle.write(f"    {{{{{db_name(name)}}} {master} {net_q} {{{clock[0]} {{{db_name(clock[1])}}}}} "
                             f"{tcl_reference(data)}}}\n")
        handle.write("}\nset eco_connections {\n")
        for patch in patches:
            for cell, pin, reference in patch.connections:
                handle.write(f"    {{{cell} {pin} {tcl_reference(reference)}}}\n")
        handle.write("}\nset eco_rewires {\n")
        for patch in patches:
            for (name, pin), reference in patch.rewires:
                target = "{port {" + db_name(pin) + "}}" if name == "PORT" else \
                    "{pin {" + db_name(name) + "} " + pin + "}"
                handle.write(f"    {{{target} {tcl_reference(reference)}}}\n")
        handle.write("}\nset eco_dead {\n")
        for name in sorted(dead):
            handle.write(f"    {{{db_name(name)}}}\n")
        handle.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist written from the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files (glob)")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--edits", help="Tcl lists of the edits to write")
    parser.add_argument("--check", action="store_true", help="only compare, and prove what differs")
    parser.add_argument("--probe", help="synthesis of the unpatched RTL that keeps the --signal nets")
    parser.add_argument("--signal", action="append", default=[], help="net kept in both syntheses")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--work", default=".")
    parser.add_argument("--ignore", action="append", default=[], help="output ports left out (glob)")
    parser.add_argument("--simulation-only", action="store_true",
                        help="take endpoints that simulate equal as unchanged, without ABC (layout trials only)")
    args = parser.parse_args()
    prove = None if args.simulation_only else (args.abc, args.work)

    old, new = load(args)
    old_points, new_points, changed, restructured, added, removed = compare(old, new, args.ignore, prove)
    print(f"cone_copy.py: {len(new_points)} endpoints, {len(changed)} changed, {len(restructured)} restructured, "
          f"{len(added)} added, {len(removed)} removed")
    for point in added:
        print("  added", " ".join(str(p) for p in point))
    for point in removed:
        print("  removed", " ".join(str(p) for p in point))

    if args.check:
        for point in changed:
            print("  changed", " ".join(str(p) for p in point))
        if changed:
            raise SystemExit(f"cone_copy.py: {len(changed)} endpoints differ in simulation")
        if added or removed:
            raise SystemExit("cone_copy.py: endpoints differ between the database and the synthesis")
        pairs = [(old_points[p], new_points[p]) for p in restructured]
        verdict = abc_check(old, new, pairs, args.abc, args.work)
        print(f"cone_copy.py: check: {len(restructured)} endpoints differ in structure, ABC: {verdict}")
        return

    # Changed signals of the RTL, where the database still has their old function
    first = Patch(old, new, args.prefix)
    for point in added:
        if point[0] != "D":
            raise SystemExit(f"cone_copy.py: new endpoint {point} is not a flop")
        first.add_flop(new_points[point][0])
    if args.probe:
        probe = Design(Netlist(args.probe), old.liberty, old.classes, old.table)
        simulate(probe)
        old_by_value = {}
        for net in old.driver:
            old_by_value.setdefault(old.value(net), net)
        for signal in args.signal:
            before = probe.value(signal)
            after = new.value(signal)
            if before == after:
                print(f"  signal {signal}: unchanged")
                continue
            target = old_by_value.get(before)
            inverted = False
            if target is None:
                target = old_by_value.get(ALL & ~before)
                inverted = True
            if target is None or before in (0, ALL):
                print(f"  signal {signal}: changed, no net of the database has its old function")
                continue
            if target in first.blocked:
                print(f"  signal {signal}: changed, behind an earlier substitution")
                continue
            cells = len(first.cells)
            first.substitute(target, signal, inverted)
            print(f"  signal {signal}: net {target}{' (inverted)' if inverted else ''} replaced, "
                  f"{len(first.cells) - cells} cells, "
                  f"{len(old.sinks.get(target, []))} loads moved")
    for flop in first.flops:
        flop[4] = first.build(new.pin_net(new_points[("D", flop[0])]))

    # What still differs is copied from the new synthesis
    middle = Design(patched_netlist(old.netlist, [first]), old.liberty, old.classes, old.table)
    simulate(middle)
    _, _, residual, _, _, _ = compare(middle, new, args.ignore, prove)
    residual = [p for p in residual if p not in added]
    print(f"cone_copy.py: {len(residual)} endpoints still differ after the substitutions")
    second = Patch(middle, new, args.prefix + "r")
    middle_points = middle.endpoints()
    for point in residual:
        print("  copied", " ".join(str(p) for p in point))
        second.rewires.append((middle_points[point], second.build(new.pin_net(new_points[point]))))

    final = Design(patched_netlist(middle.netlist, [second]), old.liberty, old.classes, old.table)
    simulate(final)
    _, _, left, _, _, _ = compare(final, new, args.ignore, prove)
    left = [p for p in left if p not in added]
    if left:
        raise SystemExit(f"cone_copy.py: {len(left)} endpoints still differ: {left[:5]}")
    dead = (unloaded(final) - unloaded(old)) & set(old.netlist.instances)
    dead |= {old_points[p][0] for p in removed if p[0] == "D"}

    # Proof of every endpoint whose cone the patch touched
    touched = [p for p in new_points if p in old_points and p not in added]
    final_points = final.endpoints()
    pairs = [(final_points[p], new_points[p]) for p in touched
             if final.key(final.pin_net(final_points[p])) != new.key(new.pin_net(new_points[p]))
             and old.key(old.pin_net(old_points[p])) != final.key(final.pin_net(final_points[p]))]
    pairs += [(final_points[p], new_points[p]) for p in added]
    verdict = abc_check(final, new, pairs, args.abc, args.work)
    print(f"cone_copy.py: ABC on {len(pairs)} patched endpoints: {verdict}")

    added_cells = len(first.cells) + len(second.cells) + len(first.flops)
    print(f"cone_copy.py: {added_cells} cells added ({len(first.cells) + len(second.cells)} gates, "
          f"{len(first.flops)} flops), {len(first.rewires) + len(second.rewires)} pins moved, "
          f"{len(dead)} cells removed")
    write_edits(args.edits, [first, second], dead)


if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    status = []

    def run():
        try:
            main()
            status.append(0)
        except SystemExit as stop:
            print(stop, file=sys.stderr)
            status.append(1 if stop.code else 0)

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 1)
