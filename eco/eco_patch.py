#!/usr/bin/env python3
"""Functional ECO on a routed netlist: small patches built on the database's own nets, proved by ABC."""

import argparse
import collections
import glob
import gzip
import importlib.util
import os
import re
import subprocess
import sys
import threading

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cone_copy as netlists  # noqa: E402
import eco_changes  # noqa: E402

ALL = netlists.ALL


# Designs


class Design(netlists.Design):
    """Structural keys that also see through the shape of XOR trees, which two syntheses rarely build alike."""

    def key(self, net):
        net = self.netlist.resolve(net)
        if net in self.keys:
            return self.keys[net]
        driver = self.driver.get(net)
        if driver is None or driver[0] == "PORT" or self.kind(driver[0]) != "logic":
            return super().key(net)
        master, pins = self.netlist.instances[driver[0]]
        cell_class = self.classes[(master, driver[1])]
        if cell_class.inverter:
            inner = self.table.item(self.key(pins[cell_class.inputs[0]]))
            if inner[0] == "X":
                result = self.table.get(("X", 1 - inner[1], inner[2]))
                self.keys[net] = result
                return result
        if len(cell_class.inputs) != 2 or cell_class.table not in (0b0110, 0b1001):
            return super().key(net)
        parity = 1 if cell_class.table == 0b1001 else 0
        leaves = set()
        for pin in cell_class.inputs:
            key = self.key(pins[pin])
            item = self.table.item(key)
            if item[0] == "INV":
                parity ^= 1
                key = item[1]
                item = self.table.item(key)
            if item[0] == "X":
                parity ^= item[1]
                leaves ^= set(item[2])
            else:
                leaves ^= {key}
        result = self.table.get(("X", parity, tuple(sorted(leaves))))
        self.keys[net] = result
        return result


class Session:
    def __init__(self, args):
        paths = []
        for pattern in args.liberty:
            paths.extend(sorted(glob.glob(pattern)))
        if not paths:
            raise SystemExit("eco_patch.py: no Liberty file")
        self.liberty = netlists.read_liberty(paths)
        for pattern in args.macro_liberty:
            for path in sorted(glob.glob(pattern)):
                self.liberty.update(read_macro(path))
        self.classes = netlists.cell_classes(self.liberty)
        self.table = netlists.KeyTable()
        self.abc = args.abc
        self.work = args.work
        self.old = self.design(args.old)
        netlists.find_compares(self.old)
        netlists.simulate(self.old)
        self.new = self.paired(args.new)
        self.probes = {name: self.paired(path) for name, path in (p.split("=", 1) for p in args.probe)}
        self.by_value = collections.defaultdict(list)
        for net in self.old.driver:
            value = self.old.value(net)
            if value not in (0, ALL):
                self.by_value[value].append(net)

    def design(self, path, renames=None):
        netlist = netlists.Netlist(path)
        split_buses(netlist, self.liberty)
        # Cells without a Liberty view carry no logic (taps, fillers, decaps), unless they connect a signal
        for name, (master, pins) in list(netlist.instances.items()):
            if master in self.liberty:
                continue
            if pins and not re.match(r"(TAPCELL|FILLER|DECAP)", master):
                raise SystemExit(f"eco_patch.py: {path}: no Liberty view of {master} ({name})")
            del netlist.instances[name]
        return Design(netlist, self.liberty, self.classes, self.table, flop_names=renames)

    def paired(self, path):
        """A netlist whose flops are named as the database's, with unnamed ones paired by their neighbours."""
        design = self.design(path)
        netlists.simulate(design)
        renames = netlists.unnamed_flop_map(self.old, design)
        if renames:
            design = self.design(path, renames)
            netlists.simulate(design)
        return design

    def is_repeater(self, net):
        name, pin = self.old.driver.get(net, ("PORT", None))
        if name == "PORT" or self.old.kind(name) != "logic":
            return None
        master, pins = self.old.netlist.instances[name]
        cell_class = self.classes[(master, pin)]
        if cell_class.buffer or cell_class.inverter:
            return self.old.netlist.resolve(pins[cell_class.inputs[0]])
        return None


def read_macro(path):
    """Pin directions of a macro's Liberty; its buses become one pin a bit, as split_buses names them."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = re.match(r"\s*\"?(\w+)", chunk).group(1)
        widths = {}
        for bus_type, high, low in re.findall(r"type\s*\(\s*(\w+)\s*\).*?bit_from\s*:\s*(\d+).*?bit_to\s*:\s*(\d+)",
                                             chunk, re.S):
            widths[bus_type] = (int(high), int(low))
        inputs = []
        outputs = {}
        for kind, pin, body in re.findall(r"\b(pin|bus)\s*\(\s*(\w+)\s*\)\s*\{(.*?direction\s*:\s*\w+)", chunk, re.S):
            direction = re.search(r"direction\s*:\s*(\w+)", body).group(1)
            names = [pin]
            if kind == "bus":
                bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", body)
                high, low = widths.get(bus_type.group(1) if bus_type else "", (0, 0))
                names = [f"{pin}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            for item in names:
                if direction == "output":
                    outputs[item] = None
                else:
                    inputs.append(item)
        cells[name] = {"inputs": inputs, "outputs": outputs, "sequential": True}
    return cells


def split_buses(netlist, liberty):
    """Concatenated bus connections of macros become one pin a bit, most significant first."""
    for name, (master, pins) in list(netlist.instances.items()):
        if not any(net.startswith("{") for net in pins.values()):
            continue
        split = {}
        for pin, net in pins.items():
            if not net.startswith("{"):
                split[pin] = net
                continue
            items = [netlists.net_name(item) for item in net.strip("{}").split(",")]
            for index, item in enumerate(items):
                split[f"{pin}[{len(items) - 1 - index}]"] = item
        netlist.instances[name] = (master, split)


# Proofs by ABC


def key_miter(session, pairs, path):
    """BLIF miter of net pairs in which nets of equal structural key are one signal, XOR trees in one shape."""
    table = session.table
    where = {}
    for design_a, net_a, design_b, net_b, *_ in pairs:
        for net in (net_a if isinstance(net_a, tuple) else [(net_a, False)]):
            design_a.key(net[0])
        design_b.key(net_b)
    for design in {pair[0] for pair in pairs} | {pair[2] for pair in pairs}:
        for net in design.keys:
            where.setdefault(design.keys[net], (design, net))
    defined = set()
    inputs = set()
    lines = []

    def signal(key):
        name = f"k{key}"
        if key in defined:
            return name
        defined.add(key)
        item = table.item(key)
        if item[0] in ("PI", "FF", "MACRO", "GATE", "LATCH", "FLOAT"):
            inputs.add(name)
        elif item[0] == "C":
            lines.append(f".names {name}" + ("\n1" if item[1] else ""))
        elif item[0] == "INV":
            lines.append(f".names {signal(item[1])} {name}\n0 1")
        elif item[0] == "X":
            previous = None
            for index, leaf in enumerate(item[2]):
                leaf_name = signal(leaf)
                if previous is None:
                    previous = leaf_name
                    continue
                chain = f"{name}_x{index}"
                lines.append(f".names {previous} {leaf_name} {chain}\n10 1\n01 1")
                previous = chain
            if previous is None:
                lines.append(f".names {name}" + ("\n1" if item[1] else ""))
            else:
                lines.append(f".names {previous} {name}\n" + ("0 1" if item[1] else "1 1"))
        else:
            design, net = where[key]
            cell, pin = design.driver[net]
            master, pins = design.netlist.instances[cell]
            cell_class = session.classes[(master, pin)]
            names = [signal(design.key(pins[p])) for p in cell_class.inputs]
            lines.append(".names " + " ".join(names + [name]))
            for row in range(1 << len(names)):
                if (cell_class.table >> row) & 1:
                    lines.append("".join(str((row >> i) & 1) for i in range(len(names))) + " 1")
        return name

    outputs = []
    def conjunction(design, net):
        if not isinstance(net, tuple):
            return signal(design.key(net))
        names = [signal(design.key(item)) for item, _ in net]
        name = f"and{len(lines)}"
        row = "".join("0" if inverted else "1" for _, inverted in net)
        lines.append(".names " + " ".join(names + [name]) + f"\n{row} 1")
        return name

    for index, (design_a, net_a, design_b, net_b, *inverted) in enumerate(pairs):
        a = conjunction(design_a, net_a)
        b = signal(design_b.key(net_b))
        outputs.append(f"po{index}")
        lines.append(f".names {a} {b} po{index}\n" + ("00 1\n11 1" if inverted and inverted[0] else "10 1\n01 1"))
    head = [".model miter", ".inputs " + " ".join(sorted(inputs)), ".outputs " + " ".join(outputs)]
    with open(path, "w") as handle:
        handle.write("\n".join(head + lines + [".end"]) + "\n")


def proved_pairs(session, pairs, name):
    """Indices of the pairs that ABC proves equal (each miter output swept to constant 0)."""
    if not pairs:
        return set()
    path = os.path.join(session.work, f"{name}_miter.blif")
    swept = os.path.join(session.work, f"{name}_swept.blif")
    key_miter(session, pairs, path)
    outputs = [f"po{i}" for i in range(len(pairs))]
    if os.path.exists(swept):
        os.remove(swept)
    result = subprocess.run([session.abc, "-c", f"read_blif {path}; strash; fraig -C 20000; write_blif {swept}"],
                            capture_output=True, text=True, timeout=3600)
    if not os.path.exists(swept):
        raise SystemExit(f"eco_patch.py: ABC fraig failed:\n{(result.stdout + result.stderr)[-2000:]}")
    with open(swept) as handle:
        text = handle.read().replace("\\\n", " ")
    constant = set()
    for block in re.split(r"\n(?=\.)", text):
        words = block.split()
        if words[:1] == [".names"] and words[2:] in ([], ["0"]) and len(words) >= 2 and words[1].startswith("po"):
            constant.add(words[1])
    return {i for i, label in enumerate(outputs) if label in constant}


def find_nets(session, requests):
    """For each probe net, the database nets proved equal to it or to its complement, as [(net, inverted)]."""
    pairs = []
    owners = []
    for request in requests:
        probe_name, net = request
        probe = session.probes[probe_name]
        if net not in probe.driver and net not in probe.netlist.aliases:
            raise SystemExit(f"eco_patch.py: the {probe_name} probe has no net {net}")
        value = probe.value(net)
        if value in (0, ALL):
            raise SystemExit(f"eco_patch.py: {probe_name}:{net} is constant in simulation, so it cannot be matched")
        for inverted, key in ((False, value), (True, ALL & ~value)):
            for candidate in session.by_value.get(key, [])[:40]:
                pairs.append((session.old, candidate, probe, net, inverted))
                owners.append((request, candidate, inverted))
    proved = proved_pairs(session, pairs, "match")
    found = collections.defaultdict(list)
    for index in sorted(proved):
        request, candidate, inverted = owners[index]
        found[request].append((candidate, inverted))

    # Where no net carries the function, the AND of two nets may (a gate that synthesis folded into its loads)
    pairs = []
    owners = []
    for request in requests:
        if found.get(request):
            continue
        probe_name, net = request
        target = session.probes[probe_name].value(net)
        covering = []
        for value, nets in session.by_value.items():
            for inverted, word in ((False, value), (True, ALL & ~value)):
                if target & ~word == 0:
                    covering.append((bin(word).count("1"), nets[0], inverted, word))
        covering.sort()
        covering = covering[:3000]
        for i, (_, net_a, inverted_a, word_a) in enumerate(covering):
            for _, net_b, inverted_b, word_b in covering[i + 1:]:
                if word_a & word_b == target:
                    pairs.append((session.old, ((net_a, inverted_a), (net_b, inverted_b)),
                                  session.probes[probe_name], net, False))
                    owners.append((request, ((net_a, inverted_a), (net_b, inverted_b))))
                    if sum(1 for owner in owners if owner[0] == request) >= 1000:
                        break
            if sum(1 for owner in owners if owner[0] == request) >= 1000:
                break
        # and of three, among the nets closest to the target
        if not any(owner[0] == request for owner in owners):
            near = covering[:200]
            for i, (_, net_a, inverted_a, word_a) in enumerate(near):
                for j in range(i + 1, len(near)):
                    _, net_b, inverted_b, word_b = near[j]
                    both = word_a & word_b
                    if both == target:
                        continue
                    for _, net_c, inverted_c, word_c in near[j + 1:]:
                        if both & word_c == target:
                            conjunction = ((net_a, inverted_a), (net_b, inverted_b), (net_c, inverted_c))
                            pairs.append((session.old, conjunction, session.probes[probe_name], net, False))
                            owners.append((request, conjunction))
                if sum(1 for owner in owners if owner[0] == request) >= 1000:
                    break
    for index in sorted(proved_pairs(session, pairs, "match_and")):
        request, conjunction = owners[index]
        if not found.get(request):
            found[request].append((conjunction, False))
    return found


def roots(session, matches):
    """Matched nets that no other matched net drives through buffers and inverters."""
    matched = {net for net, _ in matches}
    result = []
    for net, inverted in matches:
        if isinstance(net, tuple):
            result.append((net, inverted))
            continue
        source = session.is_repeater(net)
        covered = False
        while source is not None:
            if source in matched:
                covered = True
                break
            source = session.is_repeater(source)
        if not covered:
            result.append((net, inverted))
    return result


# Cofactor of a database net with some flops held constant


def cofactor_verilog(session, net, held, prefix, inputs):
    """Verilog assigns for the net's cone with held flops as constants; only the gates between them are copied."""
    old = session.old
    held_nets = {}
    for flop, value in held.items():
        if flop not in old.netlist.instances:
            raise SystemExit(f"eco_patch.py: no flop {flop} in the database")
        pins = old.netlist.instances[flop][1]
        held_nets[old.netlist.resolve(pins["QN"])] = 1 - value
    memo = {}
    lines = []

    def depends(name):
        if name in memo:
            return memo[name]
        memo[name] = False
        if name in held_nets:
            memo[name] = True
            return True
        driver = old.driver.get(name)
        if driver is None or driver[0] == "PORT" or old.kind(driver[0]) != "logic":
            return False
        master, pins = old.netlist.instances[driver[0]]
        result = any(depends(old.netlist.resolve(pins[p])) for p in session.classes[(master, driver[1])].inputs)
        memo[name] = result
        return result

    names = {}
    copied = []

    def signal(name):
        name = old.netlist.resolve(name)
        if name in held_nets:
            return f"1'b{held_nets[name]}"
        if not depends(name):
            return inputs(name)
        if name in names:
            return names[name]
        driver_name, pin = old.driver[name]
        master, pins = old.netlist.instances[driver_name]
        expression = session.liberty[master]["outputs"][pin]
        arguments = {p: signal(pins[p]) for p in session.classes[(master, pin)].inputs}
        text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        text = re.sub(r"\)\s*\(", ") & (", text)
        text = re.sub(r"\b([A-Z]\w*)\b", lambda m: arguments.get(m.group(1), m.group(1)), text)
        wire = f"{prefix}{len(names)}"
        names[name] = wire
        copied.append(driver_name)
        lines.append(f"    wire {wire} = {text};")
        return wire

    output = signal(net)
    return output, lines, copied


# Patch module, mapped by Yosys


def map_patch(session, verilog, liberty_patterns, dont_use):
    liberty_files = []
    for pattern in liberty_patterns:
        for path in sorted(glob.glob(pattern)):
            if path.endswith(".gz"):
                copy = os.path.join(session.work, os.path.basename(path)[:-3])
                with gzip.open(path, "rb") as packed, open(copy, "wb") as plain:
                    plain.write(packed.read())
                path = copy
            liberty_files.append(path)
    if not liberty_files:
        raise SystemExit("eco_patch.py: no Liberty file for the patch")
    source = os.path.join(session.work, "patch.v")
    mapped = os.path.join(session.work, "patch_mapped.v")
    with open(source, "w") as handle:
        handle.write(verilog)
    libraries = " ".join(f"-liberty {path}" for path in liberty_files)
    exclusions = " ".join(f"-dont_use {pattern}" for pattern in dont_use)
    # the Liberty cells as black boxes, for gates that a patch names itself
    cells = "".join(f"read_liberty -lib {path}; " for path in liberty_files)
    script = (f"{cells}read_verilog -sv {source}; synth -top eco_patch -flatten; "
              f"abc {libraries} {exclusions}; opt_clean -purge; "
              f"stat; write_verilog -noattr {mapped}")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(session.work, "patch_yosys.log"), "-p", script],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.exists(mapped):
        raise SystemExit(f"eco_patch.py: Yosys failed on the patch:\n{(result.stdout + result.stderr)[-2000:]}")
    return netlists.Netlist(mapped)


# Patched netlist


class Edit:
    def __init__(self, session, prefix):
        self.session = session
        self.prefix = prefix
        self.cells = []
        self.nets = []
        self.connections = []
        self.rewires = []
        self.flops = []


def build(session, change, edit):
    old = session.old
    spec = change(session)
    sources = []
    for source in spec["signals"].values():
        sources += source[1] if source[0] == "first" else [source]
    requests = sorted({source[1:] for source in sources if source[0] == "probe"} |
                      {tuple(source[1].split(":", 1)) for source in sources if source[0] == "cofactor"} |
                      {tuple(target[0].split(":", 1)) for target in spec["replace"]})
    found = find_nets(session, requests)
    for request in requests:
        matches = found.get(request, [])
        text = ", ".join(("!" if inverted else "") + str(net) for net, inverted in matches[:6])
        print(f"eco_patch.py: {request[0]}:{request[1]}: {len(matches)} nets of the database {text}")

    # Inputs of the patch module
    ports = {}

    def port(net):
        net = old.netlist.resolve(net)
        if net not in ports:
            ports[net] = f"in_{len(ports)}"
        return ports[net]

    body = []
    for identifier, source in spec["signals"].items():
        if source[0] == "first":
            for alternative in source[1]:
                if alternative[0] != "probe" or roots(session, found.get(alternative[1:], [])):
                    source = alternative
                    break
            print(f"eco_patch.py: {identifier}: {source[0]} {source[1] if source[0] == 'logic' else source[2]}")
        kind = source[0]
        if kind == "logic":
            # kept as a net of its own, so that mapping does not fold it into a late path and a later change finds it
            body.append(f"    (* keep *) wire {identifier} = {source[1]};")
        elif kind == "probe":
            matches = roots(session, found.get(source[1:], []))
            if not matches:
                raise SystemExit(f"eco_patch.py: no net of the database carries {source[1]}:{source[2]}")
            net, inverted = matches[0]
            if isinstance(net, tuple):
                terms = " & ".join(("~" if negated else "") + port(item) for item, negated in net)
                body.append(f"    wire {identifier} = {terms};")
            else:
                body.append(f"    wire {identifier} = {'~' if inverted else ''}{port(net)};")
        elif kind == "flop":
            if source[1] not in old.netlist.instances:
                raise SystemExit(f"eco_patch.py: no flop {source[1]} in the database")
            qn = old.netlist.instances[source[1]][1]["QN"]
            body.append(f"    wire {identifier} = ~{port(qn)};")
        elif kind == "pin":
            net = old.netlist.instances[source[1]][1][source[2]]
            body.append(f"    wire {identifier} = {port(net)};")
        elif kind == "cofactor":
            base = roots(session, found.get(tuple(source[1].split(":", 1)), []))
            if not base:
                raise SystemExit(f"eco_patch.py: no net of the database carries {source[1]}")
            net, inverted = base[0]
            output, lines, copied = cofactor_verilog(session, net, source[2], f"{identifier}_", port)
            body += lines
            body.append(f"    wire {identifier} = {'~' if inverted else ''}{output};")
            print(f"eco_patch.py: {identifier}: {len(copied)} gates of {net} copied with {source[2]} held")
        else:
            raise SystemExit(f"eco_patch.py: unknown source {source}")
    flop_outputs = [f"    wire {flop['q']} = ~{flop['q']}_qn;" for flop in spec["flops"]]

    # Outputs: replacements of database nets, flop D pins and new flops' D pins
    outputs = []
    targets = []
    last_gates = []
    for target, expression in spec["replace"]:
        matches = roots(session, found.get(tuple(target.split(":", 1)), []))
        if not matches:
            raise SystemExit(f"eco_patch.py: no net of the database carries {target}")
        for net, inverted in matches:
            label = f"out_{len(targets)}"
            targets.append((label, "net", net))
            # ("force_or_allow", force, allow) is force | (allow & net), as one gate whose late input is the
            # database net as it is: AO21, or OA21 with force and allow inverted where the net carries the
            # complement. Mapping would not know which input is late.
            if isinstance(expression, tuple) and expression[0] == "force_or_allow":
                force, allow = expression[1:]
                if inverted:
                    cell, force, allow = "OA21x2_ASAP7_75t_L", f"~({force})", f"~({allow})"
                else:
                    cell = "AO21x2_ASAP7_75t_L"
                last_gates.append(f"    {cell} {label}_gate (.A1({allow}), .A2({port(net)}), .B({force}), "
                                  f".Y({label}));")
                continue
            outputs.append((label, f"{'~' if inverted else ''}({expression})"))
    for instance, pin, expression in spec["pins"]:
        label = f"out_{len(targets)}"
        outputs.append((label, expression))
        targets.append((label, "pin", (instance, pin)))
    for flop in spec["flops"]:
        label = f"out_{len(targets)}"
        outputs.append((label, flop["d"]))
        targets.append((label, "flop", flop))

    header = [f"    input {name}," for name in ports.values()]
    header += [f"    input {flop['q']}_qn," for flop in spec["flops"]]
    header += [f"    output {label}," for label, _, _ in targets]
    header[-1] = header[-1].rstrip(",")
    verilog = ["// Written by eco/eco_patch.py", "module eco_patch ("] + header + [");"]
    verilog += flop_outputs + body + spec.get("declarations", []) + spec["logic"] + last_gates
    verilog += [f"    assign {label} = {expression};" for label, expression in outputs]
    verilog += ["endmodule", ""]
    mapped = map_patch(session, "\n".join(verilog), session.patch_liberty, session.patch_dont_use)

    # Cells of the mapped patch, renamed into the database
    net_of = {}
    for net, name in ports.items():
        net_of[name] = net
    flop_nets = {}
    for flop in spec["flops"]:
        q_net = f"{edit.prefix}{flop['q']}_qn"
        edit.nets.append(q_net)
        flop_nets[flop["q"] + "_qn"] = q_net
        net_of[flop["q"] + "_qn"] = q_net
    output_names = {label for label, _, _ in targets}

    def mapped_net(name):
        name = mapped.resolve(name)
        if name in net_of:
            return net_of[name]
        if name.startswith("1'b"):
            raise SystemExit(f"eco_patch.py: the mapped patch drives a constant ({name})")
        new_name = f"{edit.prefix}n{len(edit.nets)}"
        edit.nets.append(new_name)
        net_of[name] = new_name
        return new_name

    for cell, (master, pins) in sorted(mapped.instances.items()):
        cell_name = f"{edit.prefix}c{len(edit.cells)}"
        edit.cells.append((cell_name, master))
        for pin, net in pins.items():
            edit.connections.append((cell_name, pin, mapped_net(net)))
    for label in output_names:
        resolved = mapped.resolve(label)
        if resolved not in net_of and resolved == label:
            raise SystemExit(f"eco_patch.py: patch output {label} is not driven")
        mapped_net(label)
    for label, kind, target in targets:
        net = mapped_net(label)
        if kind == "net":
            for sink in old.sinks.get(target, []):
                edit.rewires.append((sink, net))
        elif kind == "pin":
            edit.rewires.append((target, net))
        else:
            edit.flops.append((target["name"], target["master"], flop_nets[target["q"] + "_qn"], net))
    return spec


def apply(session, edit):
    """The database netlist with the edit applied."""
    old = session.old.netlist
    result = netlists.Netlist.__new__(netlists.Netlist)
    result.inputs = list(old.inputs)
    result.outputs = list(old.outputs)
    result.aliases = dict(old.aliases)
    result.instances = dict(old.instances)
    for name, master in edit.cells:
        result.instances[name] = (master, {})
    for name, pin, net in edit.connections:
        result.instances[name][1][pin] = net
    for name, master, q_net, d_net in edit.flops:
        result.instances[name] = (master, {"CLK": "clk", "QN": q_net, "D": d_net})
    for (name, pin), net in edit.rewires:
        if name == "PORT":
            raise SystemExit(f"eco_patch.py: the patch would move output port {pin}")
        master, pins = result.instances[name]
        pins = dict(pins)
        pins[pin] = net
        result.instances[name] = (master, pins)
    return result


def prove(session, patched, ignore, label):
    """ABC cec of every endpoint of the patched netlist against the synthesis of the patched RTL."""
    final = Design(patched, session.liberty, session.classes, session.table)
    netlists.simulate(final)
    new = session.new
    final_points, new_points, changed, restructured, added, removed = netlists.compare(final, new, ignore)
    if added or removed:
        raise SystemExit(f"eco_patch.py: endpoints differ: {len(added)} only in the synthesis {added[:4]}, "
                         f"{len(removed)} only in the database {removed[:4]}")
    points = sorted(changed + restructured)
    print(f"eco_patch.py: {len(new_points)} endpoints, {len(points)} differ in structure, "
          f"{len(changed)} of them in simulation")
    if changed:
        print("eco_patch.py: differ in simulation:", " ".join(str(p) for p in changed[:8]))
    if not points:
        return final
    with open(os.path.join(session.work, f"{label}_points.txt"), "w") as handle:
        for index, point in enumerate(points):
            handle.write(f"po{index} {' '.join(str(item) for item in point)}\n")
    pairs = [(final.pin_net(final_points[p]), new.pin_net(new_points[p])) for p in points]
    path = os.path.join(session.work, f"{label}_miter.blif")
    key_miter(session, [(final, a, new, b) for a, b in pairs], path)
    command = [session.abc, "-c", f"read_blif {path}; strash; &get -n; &cec -m -C {session.conflicts}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=session.timeout)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        text = f"time-out after {session.timeout} s"
    verdict = [line.strip() for line in text.splitlines() if "Networks are" in line or "time-out" in line]
    verdict = verdict[-1] if verdict else "(no verdict)"
    print(f"eco_patch.py: ABC &cec on {len(points)} endpoints: {verdict}")
    if "Networks are equivalent" not in verdict:
        # &cec names one output at most, so the sweep lists the endpoints that stay unproved
        swept = os.path.join(session.work, f"{label}_swept.blif")
        subprocess.run([session.abc, "-c", f"read_blif {path}; strash; fraig -C {session.conflicts}; write_blif {swept}"],
                       capture_output=True, text=True, timeout=session.timeout)
        if os.path.exists(swept):
            with open(swept) as handle:
                text = handle.read().replace("\\\n", " ")
            constant = set()
            for block in re.split(r"\n(?=\.)", text):
                words = block.split()
                if words[:1] == [".names"] and len(words) >= 2 and words[1].startswith("po") and words[2:] in ([], ["0"]):
                    constant.add(words[1])
            open_points = [points[i] for i in range(len(points)) if f"po{i}" not in constant]
            print(f"eco_patch.py: {len(open_points)} endpoints not proved:", " ".join(str(p) for p in open_points[:10]))
        raise SystemExit("eco_patch.py: ABC does not prove the patched netlist equal to the synthesis of the patched RTL")
    return final


def write_netlist(netlist, path):
    """Structural Verilog of a parsed netlist, for a later change to start from."""
    def escaped(name):
        return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "

    lines = ["// Written by eco/eco_patch.py", "module tamarisk_hop ("]
    ports = netlist.inputs + netlist.outputs
    lines.append(",\n".join(f"    {escaped(port)}" for port in ports) + ");")
    lines += [f"  input {escaped(port)};" for port in netlist.inputs]
    lines += [f"  output {escaped(port)};" for port in netlist.outputs]
    for left, right in netlist.aliases.items():
        lines.append(f"  assign {escaped(left)} = {escaped(right)};")
    for name, (master, pins) in netlist.instances.items():
        buses = collections.defaultdict(dict)
        for pin, net in pins.items():
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if match:
                buses[match.group(1)][int(match.group(2))] = net
            else:
                buses[pin][None] = net
        items = []
        for pin, bits in buses.items():
            if None in bits:
                items.append(f".{pin}({escaped(bits[None])})")
            else:
                items.append(f".{pin}({{" + ", ".join(escaped(bits[bit]) for bit in sorted(bits, reverse=True)) + "})")
        connections = ", ".join(items)
        lines.append(f"  {master} {escaped(name)} ({connections});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_edits(path, edit, dead):
    old = edit.session.old

    def tcl(net):
        if net in edit.nets:
            return "{new " + net + "}"
        name, pin = old.driver.get(net, ("PORT", net))
        if name == "PORT":
            return "{port {" + netlists.db_name(pin) + "}}"
        return "{pin {" + netlists.db_name(name) + "} " + pin + "}"

    with open(path, "w") as handle:
        handle.write("# Written by eco/eco_patch.py\n")
        handle.write("set eco_cells {\n")
        for name, master in edit.cells:
            handle.write(f"    {{{name} {master}}}\n")
        handle.write("}\nset eco_nets {\n")
        for name in edit.nets:
            handle.write(f"    {name}\n")
        handle.write("}\nset eco_flops {\n")
        for name, master, q_net, d_net in edit.flops:
            handle.write(f"    {{{{{netlists.db_name(name)}}} {master} {q_net} {{port clk}} {tcl(d_net)}}}\n")
        handle.write("}\nset eco_connections {\n")
        for cell, pin, net in edit.connections:
            handle.write(f"    {{{cell} {pin} {tcl(net)}}}\n")
        handle.write("}\nset eco_rewires {\n")
        for (name, pin), net in edit.rewires:
            handle.write(f"    {{{{pin {{{netlists.db_name(name)}}} {pin}}} {tcl(net)}}}\n")
        handle.write("}\nset eco_dead {\n")
        for name in sorted(dead):
            handle.write(f"    {{{netlists.db_name(name)}}}\n")
        handle.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist written from the database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--probe", action="append", default=[], help="NAME=netlist of a probe synthesis")
    parser.add_argument("--change", help="change name in eco_changes.py")
    parser.add_argument("--check", action="store_true", help="only prove the netlist equal to the synthesis")
    parser.add_argument("--changes", help="another file of changes in place of eco_changes.py")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files (glob) of the database")
    parser.add_argument("--macro-liberty", action="append", default=[], help="Liberty files of macros")
    parser.add_argument("--patch-liberty", action="append", default=[], help="Liberty files for the patch")
    parser.add_argument("--dont-use", action="append", default=[], help="cells the patch may not use")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--edits", help="Tcl lists of the edits to write")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--work", default=".")
    parser.add_argument("--ignore", action="append", default=[], help="output ports left out (glob)")
    parser.add_argument("--limit", type=int, default=300)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the proof of one group")
    parser.add_argument("--conflicts", type=int, default=100000, help="ABC conflict limit at a node")
    parser.add_argument("--write-patched", help="patched netlist to write")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    session = Session(args)
    session.timeout = args.timeout
    session.conflicts = args.conflicts
    if args.check:
        prove(session, session.old.netlist, args.ignore, "check")
        print("eco_patch.py: check: the netlist is proved equal to the synthesis")
        return
    if not (args.change and args.edits and args.patch_liberty):
        raise SystemExit("eco_patch.py: --change, --edits and --patch-liberty are needed for a patch")
    session.patch_liberty = args.patch_liberty
    session.patch_dont_use = args.dont_use
    changes = eco_changes
    if args.changes:
        loader = importlib.util.spec_from_file_location("changes", args.changes)
        changes = importlib.util.module_from_spec(loader)
        loader.loader.exec_module(changes)
    change = getattr(changes, args.change, None)
    if change is None:
        raise SystemExit(f"eco_patch.py: no change {args.change} in {args.changes or 'eco_changes.py'}")
    edit = Edit(session, args.prefix)
    build(session, change, edit)
    patched = apply(session, edit)
    if args.write_patched:
        write_netlist(patched, args.write_patched)
    final = prove(session, patched, args.ignore, args.change)
    dead = (netlists.unloaded(final) - netlists.unloaded(session.old)) & set(session.old.netlist.instances)
    added = len(edit.cells) + len(edit.flops)
    print(f"eco_patch.py: {added} cells added ({len(edit.cells)} gates, {len(edit.flops)} flops), "
          f"{len(edit.rewires)} pins moved, {len(dead)} cells left without load and removed")
    masters = collections.Counter(master for _, master in edit.cells)
    print("eco_patch.py: gates " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    if added > args.limit:
        raise SystemExit(f"eco_patch.py: {added} cells added, over the limit of {args.limit}")
    write_edits(args.edits, edit, dead)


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
