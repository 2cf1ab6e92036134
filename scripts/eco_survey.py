#!/usr/bin/env python3
"""Fan-in cones of chosen pins in a flat gate netlist, down to registers and
ports, for the survey of a metal-only ECO."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)?\s*\)")
REGISTER = re.compile(r"^sg13g2_(s?dfr|dl)")


def read_lef_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return outputs


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement + ";")
        if not match:
            continue
        master, name, pins = match.groups()
        cells[clean(name)] = (master, {pin: clean(net) for pin, net in PIN.findall(pins + " ") if net})
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pin", action="append", default=[], help="INSTANCE/PIN whose cone is printed")
    parser.add_argument("--net", action="append", default=[], help="net whose loads are listed")
    parser.add_argument("--depth", type=int, default=6)
    args = parser.parse_args()

    outputs = read_lef_outputs(args.lef)
    cells = read_netlist(args.netlist)
    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def cone(net, depth, indent, seen):
        source = driver.get(net)
        if source is None:
            print(f"{indent}{net}  (port or undriven)")
            return
        name, pin = source
        master, pins = cells[name]
        if REGISTER.match(master) or depth == 0 or name in seen:
            label = "register" if REGISTER.match(master) else "cut" if depth == 0 else "seen"
            print(f"{indent}{net}  <- {master} {name}/{pin} ({label})")
            return
        seen.add(name)
        print(f"{indent}{net}  <- {master} {name}/{pin}, fanout {len(loads[net])}")
        for input_pin, input_net in sorted(pins.items()):
            if input_pin not in outputs.get(master, ()):
                print(f"{indent}  .{input_pin}")
                cone(input_net, depth - 1, indent + "    ", seen)

    for item in args.pin:
        name, pin = item.rsplit("/", 1)
        if name not in cells or pin not in cells[name][1]:
            sys.exit(f"Survey: no pin {item} in {args.netlist}")
        print(f"CONE {item} ({cells[name][0]})")
        cone(cells[name][1][pin], args.depth, "  ", set())
        print()
    for net in args.net:
        print(f"LOADS {net}: driven by {driver.get(net)}")
        for name, pin in sorted(loads[net]):
            print(f"  {cells[name][0]} {name}/{pin}")
        print()


if __name__ == "__main__":
    main()
