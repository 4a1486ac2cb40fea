#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and prepare its shift simulation."""

import argparse
import pathlib
import re
import sys

VT_SUFFIX = re.compile(r"_ASAP7_75t_(?:SL|L|R)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")
MODULE_HEADER = re.compile(r"^\s*module\s+(\w+)", re.M)
OUTPUT_DECLARATION = re.compile(r"\boutput\s+(?:reg\s+|logic\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)\s*[;,)]")

FLOP_PREFIXES = ("SDF", "DFF")
LATCH_PREFIXES = ("DLL", "DHL")
BUFFER_PREFIXES = ("BUF", "HB")
INVERTER_PREFIXES = ("INV", "CKINV")
CHAIN_COUNT = 8
TRACE_FAILED = 3


def base_name(cell):
    return VT_SUFFIX.sub("", cell)


def read_pin_directions(model_files):
    outputs = {}
    for path in model_files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
        for body in re.split(r"\bendmodule\b", text):
            header = MODULE_HEADER.search(body)
            if not header:
                continue
            names = set()
            for match in OUTPUT_DECLARATION.finditer(body):
                names.update(name.strip() for name in match.group(1).split(",") if name.strip())
            outputs[base_name(header.group(1))] = names
    return outputs


class Netlist:
    def __init__(self, path):
        self.text = pathlib.Path(path).read_text()
        tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", "", self.text, flags=re.S))
        self.position = 0
        self.tokens = tokens
        self.top = None
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, token):
        found = self.next()
        if found != token:
            raise ValueError(f"expected {token!r}, found {found!r} at token {self.position}")

    def parse(self):
        while self.position < len(self.tokens):
            if self.next() == "module":
                self.parse_module()

    def parse_module(self):
        if self.top is not None:
            raise ValueError(f"{self.top} is followed by another module, and only a flat netlist is traced")
        self.top = self.next()
        while self.next() != ";":
            pass
        while True:
            keyword = self.next()
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout"):
                self.parse_declaration(keyword)
            elif keyword in ("wire", "tri", "supply0", "supply1"):
                while self.next() != ";":
                    pass
            elif keyword == "assign":
                left = self.parse_expression()
                self.expect("=")
                right = self.parse_expression()
                self.expect(";")
                self.assigns.append((left, right))
            else:
                self.parse_instance(keyword)

    def parse_declaration(self, direction):
        width = None
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            self.expect(":")
            low = int(self.next())
            self.expect("]")
            width = (high, low)
        while True:
            self.ports[self.next()] = (direction, width)
            if self.next() == ";":
                return

    def parse_expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.parse_expression())
                if self.next() == "}":
                    return bits
        if self.position < len(self.tokens) and self.peek() == "[":
            self.next()
            index = self.next()
            self.expect("]")
            return [f"{token}[{index}]"]
        return [token]

    def parse_instance(self, cell):
        name = self.next()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            pins[pin] = [] if self.peek() == ")" else self.parse_expression()
            self.expect(")")
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.instances[name] = (cell, pins)

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def find_drivers(netlist, outputs):
    drivers = {}
    for name, (direction, _) in netlist.ports.items():
        if direction == "input":
            for bit in netlist.port_bits(name):
                drivers[bit] = ("port", name, bit)
    for name, (cell, pins) in netlist.instances.items():
        cell_outputs = outputs.get(base_name(cell))
        if cell_outputs is None:
            raise KeyError(f"no model for {cell} ({name})")
        for pin, nets in pins.items():
            if pin in cell_outputs:
                for net in nets:
                    drivers[net] = ("cell", name, pin)
    for left, right in netlist.assigns:
        for target, source in zip(left, right):
            drivers[target] = ("assign", source, None)
    return drivers


def trace_chain(netlist, drivers, chain):
    """Follow SI back from scan_out to scan_in, returning flops in shift order."""
    flops = []
    latches = []
    inversions = 0
    problem = None
    visited = set()
    net = f"scan_out[{chain}]"
    while problem is None:
        driver = drivers.get(net)
        if driver is None:
            constant = re.fullmatch(r"\d+'[bB][01]", net)
            after = flops[-1] if flops else "scan_out"
            problem = f"tied to {net} at the input of {after}" if constant else f"net {net} has no driver"
            break
        kind, name, pin = driver
        if kind == "port":
            if pin != f"scan_in[{chain}]":
                problem = f"reaches input port {pin}"
            break
        if kind == "assign":
            net = name
            continue
        if name in visited:
            problem = f"loop through {name}"
            break
        visited.add(name)

        cell, pins = netlist.instances[name]
        base = base_name(cell)
        if base.startswith(FLOP_PREFIXES) and "SI" in pins:
            flops.append(name)
            inversions += pin == "QN"
            source = "SI"
        elif base.startswith(LATCH_PREFIXES):
            latches.append((name, len(flops)))
            source = "D"
        elif base.startswith(BUFFER_PREFIXES):
            source = "A"
        elif base.startswith(INVERTER_PREFIXES):
            inversions += 1
            source = "A"
        else:
            problem = f"passes through {cell} {name}"
            break
        if not pins.get(source):
            problem = f"{name} has an open input"
            break
        net = pins[source][0]

    flops.reverse()
    latches = [(name, len(flops) - after) for name, after in latches]
    return flops, latches, inversions, problem


def write_simulation_netlist(netlist, path):
    """Map every cell to the kit's RVT model, and delay flop outputs by 10 ps.

    The clock tree is zero-delay in simulation, so flops on deeper branches
    would otherwise sample a neighbour's new value in the same time step.
    """
    used = set()

    def rename(match):
        base = match.group(2)
        if base.startswith(FLOP_PREFIXES):
            used.add(base)
            return f"{match.group(1)}{base}_scan_sim"
        return f"{match.group(1)}{base}_ASAP7_75t_R"

    text = re.sub(r"^(\s*)([A-Za-z0-9]+)_ASAP7_75t_(?:SL|L|R)(?=\s)", rename, netlist.text, flags=re.M)

    # An instance that shares its name with a net is illegal Verilog, so the
    # simulator would reject the netlist. Such instances get a suffix here.
    nets = {net.split("[")[0] for _, pins in netlist.instances.values() for bits in pins.values() for net in bits}
    clashes = sorted(set(netlist.instances) & (nets | set(netlist.ports)))
    for name in clashes:
        text = re.sub(rf"^(\s*\S+\s+){re.escape(name)}(\s+\()", rf"\g<1>{name}_instance\g<2>", text, flags=re.M)
    pathlib.Path(path).write_text(text)
    return sorted(used), clashes


def write_flop_wrappers(flop_cells, model_files, outputs, path):
    lines = ["// Generated by scripts/scan/scan_chains.py", "`timescale 1ns/1ps", ""]
    for base in flop_cells:
        ports = None
        for model in model_files:
            match = re.search(rf"^\s*module\s+{base}_ASAP7_75t_R\s*\(([^)]*)\)", pathlib.Path(model).read_text(), re.M)
            if match:
                ports = [port.strip() for port in match.group(1).split(",")]
                break
        if ports is None:
            raise KeyError(f"no kit model for {base}")
        cell_outputs = [port for port in ports if port in outputs[base]]
        lines.append(f"module {base}_scan_sim ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {'output' if port in cell_outputs else 'input'} {port};")
        for port in cell_outputs:
            lines.append(f"  wire {port}_early;")
        connections = ", ".join(f".{port}({port}_early)" if port in cell_outputs else f".{port}({port})" for port in ports)
        lines.append(f"  {base}_ASAP7_75t_R model ({connections});")
        for port in cell_outputs:
            lines.append(f"  assign #0.01 {port} = {port}_early;")
        lines.append("endmodule")
        lines.append("")
    pathlib.Path(path).write_text("\n".join(lines))


def write_harness(netlist, path):
    test_ports = {"clk", "rr_clk", "rst_n", "rr_rst_n", "scan_en", "test_mode", "scan_in", "scan_out"}
    missing = test_ports - set(netlist.ports)
    if missing:
        raise KeyError(f"{netlist.top} has no port {', '.join(sorted(missing))}")
    connections = []
    for name, (direction, _) in netlist.ports.items():
        if name in test_ports:
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    lines = [
        "// Generated by scripts/scan/scan_chains.py",
        "module scan_harness (",
        "  input logic clk, rr_clk, rst_n, rr_rst_n, scan_en, test_mode,",
        "  input logic [7:0] scan_in,",
        "  output logic [7:0] scan_out",
        ");",
        f"  {netlist.top} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "endmodule",
        "",
    ]
    pathlib.Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    outputs = read_pin_directions(arguments.models)
    netlist = Netlist(arguments.netlist)
    drivers = find_drivers(netlist, outputs)

    scan_flops = {name for name, (cell, pins) in netlist.instances.items() if "SI" in pins}
    seen = {}
    errors = []
    report = []
    plusargs = []
    for chain in range(CHAIN_COUNT):
        flops, latches, inversions, problem = trace_chain(netlist, drivers, chain)
        for flop in flops:
            if flop in seen:
                errors.append(f"chain {chain}: {flop} is also in chain {seen[flop]}")
            seen[flop] = chain
        if problem:
            errors.append(f"chain {chain}: {problem}")
        lockups = " ".join(f"{name}@{position}" for name, position in latches) or "none"
        report.append(f"chain {chain} length {len(flops)} inversions {inversions} lockup {lockups}"
                      f" traced {'no' if problem else 'yes'}")
        plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={inversions % 2}"]

    flops = {name for name, (cell, _) in netlist.instances.items() if base_name(cell).startswith(FLOP_PREFIXES)}
    unreached = sorted(scan_flops - set(seen))
    report.append(f"flops {len(flops)} scan flops {len(scan_flops)} in chains {len(seen)}")
    if flops != scan_flops:
        errors.append(f"{len(flops - scan_flops)} flops have no scan input")
    if unreached:
        errors.append(f"{len(unreached)} scan flops are in no chain, first {unreached[0]}")

    (out / "chains.txt").write_text("\n".join(report + [f"error {error}" for error in errors]) + "\n")
    (out / "plusargs.f").write_text("\n".join(plusargs) + "\n")
    flop_cells, clashes = write_simulation_netlist(netlist, out / "netlist_sim.v")
    for name in clashes:
        print(f"NETLIST WARNING instance {name} has the name of a net, renamed {name}_instance for simulation")
    write_flop_wrappers(flop_cells, arguments.models, outputs, out / "flop_wrappers.v")
    write_harness(netlist, out / "scan_harness.sv")

    print("\n".join(report))
    for error in errors:
        print(f"TRACE FAIL {error}")
    return TRACE_FAILED if errors else 0


if __name__ == "__main__":
    sys.exit(main())
