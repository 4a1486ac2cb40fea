#!/usr/bin/env python3
"""Write a copy of a netlist with one scan chain broken at its middle flop."""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "scripts" / "scan"))
sys.dont_write_bytecode = True
import scan_chains  # noqa: E402


def connect_scan_input(text, flop, net):
    if net.startswith("\\"):
        net += " "
    pattern = re.compile(rf"(^\s*\S+\s+{re.escape(flop)}\s+\([^;]*?\.SI\()[^)]*(\))", re.M)
    text, count = pattern.subn(lambda match: f"{match.group(1)}{net}{match.group(2)}", text)
    if count != 1:
        raise ValueError(f"found {count} SI connections of {flop}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--mode", choices=("tie", "swap"), required=True)
    parser.add_argument("--models", nargs="+", required=True)
    arguments = parser.parse_args()

    netlist = scan_chains.Netlist(arguments.netlist)
    drivers = scan_chains.find_drivers(netlist, scan_chains.read_pin_directions(arguments.models))
    flops, _, _, problem = scan_chains.trace_chain(netlist, drivers, arguments.chain)
    if problem:
        sys.exit(f"chain {arguments.chain} is already broken: {problem}")
    middle = flops[len(flops) // 2]
    text = netlist.text

    if arguments.mode == "tie":
        text = connect_scan_input(text, middle, "1'b0")
        print(f"chain {arguments.chain}: SI of {middle} tied to 0")
    else:
        later = flops[len(flops) // 2 + 10]
        first_net = netlist.instances[middle][1]["SI"][0]
        second_net = netlist.instances[later][1]["SI"][0]
        text = connect_scan_input(text, middle, second_net)
        text = connect_scan_input(text, later, first_net)
        print(f"chain {arguments.chain}: SI nets of {middle} and {later} swapped")

    pathlib.Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.output).write_text(text)


if __name__ == "__main__":
    main()
