#!/usr/bin/env python3
"""Spare-cell report of a placed or routed DEF: clusters, cells by type, the
distance from every logic cell to its nearest cluster, and the clock of each
spare flop, traced through the clock tree to a clock port."""

import argparse
import math
import re
import statistics
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")


def read_lef(paths):
    """Cell sizes and output pins of every macro in the LEF files."""
    sizes = {}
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
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, outputs


def read_def(path):
    """Components with their places, and each net's instance pins and ports."""
    components = {}
    nets = {}
    units = 1000.0
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement.extend(words)
                if words[-1] != ";":
                    continue
                text = " ".join(statement)
                statement = []
                if section == "COMPONENTS":
                    match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                    if match:
                        name, master, x, y = match.groups()
                        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
                else:
                    head = text.split(" + ")[0]
                    match = re.match(r"- (\S+)", head)
                    pins = re.findall(r"\( (\S+) (\S+) \)", head)
                    nets[match.group(1).replace("\\", "")] = [
                        (inst.replace("\\", ""), pin) for inst, pin in pins]
    return components, nets


def clock_of(flop, components, nets, outputs, pin_nets):
    """The clock port that drives a flop's clock pin, through buffers and gates."""
    net = pin_nets.get((flop, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        drivers = []
        for inst, pin in nets[net]:
            if inst == "PIN":
                return pin
            master = components.get(inst, ("",))[0]
            if pin in outputs.get(master, ()):
                drivers.append(inst)
        if len(drivers) != 1:
            return None
        driver = drivers[0]
        inputs = [pin for pin in ("A", "CLK", "GATE") if (driver, pin) in pin_nets]
        if not inputs:
            return None
        net = pin_nets[(driver, inputs[0])]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, default=140.0, help="nearest-cluster distance aimed at, um")
    args = parser.parse_args()

    sizes, outputs = read_lef(args.lef)
    components, nets = read_def(args.def_file)
    pin_nets = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_nets[(inst, pin)] = net

    def centre(name):
        master, x, y = components[name]
        width, height = sizes[master]
        return x + width / 2, y + height / 2

    clusters = defaultdict(list)
    logic = []
    for name, (master, _, _) in components.items():
        match = SPARE.match(name)
        if match:
            clusters[int(match.group(1))].append(name)
        elif master in sizes and not PHYSICAL.match(master) and not master.startswith("RM_"):
            logic.append(name)
    if not clusters:
        sys.exit(f"Spares: no spare cell in {args.def_file}")

    print(f"Spare cells of {args.def_file}")
    print()
    print("Clusters")
    print(f"{'cluster':>7} {'x um':>8} {'y um':>8} {'cells':>5} {'clk flops':>9} {'cfg_clk flops':>13}")
    cluster_centres = {}
    flop_clocks = Counter()
    unclocked = []
    for index in sorted(clusters):
        names = clusters[index]
        points = [centre(name) for name in names]
        x = statistics.fmean(p[0] for p in points)
        y = statistics.fmean(p[1] for p in points)
        cluster_centres[index] = (x, y)
        clocks = Counter()
        for name in names:
            if components[name][0].startswith("sg13g2_sdf"):
                clock = clock_of(name, components, nets, outputs, pin_nets)
                if clock is None:
                    unclocked.append(name)
                clocks[clock] += 1
                flop_clocks[clock] += 1
        print(f"{index:>7} {x:8.1f} {y:8.1f} {len(names):>5} {clocks['clk']:>9} {clocks['cfg_clk']:>13}")
    print()

    types = Counter(components[name][0] for names in clusters.values() for name in names)
    print("Cells by type")
    for master, count in sorted(types.items()):
        print(f"  {master:<24} {count:>5}")
    print(f"  {'all':<24} {sum(types.values()):>5}")
    print()

    distances = []
    for name in logic:
        x, y = centre(name)
        distances.append(min(math.hypot(x - cx, y - cy) for cx, cy in cluster_centres.values()))
    distances.sort()
    beyond = sum(1 for distance in distances if distance > args.reach)
    print(f"Distance from each of {len(distances)} logic cells to its nearest cluster centre")
    print(f"  mean {statistics.fmean(distances):.1f} um, median {distances[len(distances) // 2]:.1f} um, "
          f"95% {distances[int(0.95 * len(distances))]:.1f} um, largest {distances[-1]:.1f} um")
    print(f"  {beyond} cells ({100.0 * beyond / len(distances):.2f}%) lie beyond {args.reach:.0f} um")
    print()

    print("Spare flops by clock")
    for clock, count in sorted(flop_clocks.items(), key=lambda item: str(item[0])):
        print(f"  {clock or 'none':<8} {count:>4}")
    if unclocked:
        sys.exit(f"Spares: {len(unclocked)} spare flops trace to no clock port, first {unclocked[0]}")
    print(f"Spares: {len(clusters)} clusters, {sum(types.values())} cells, "
          f"{sum(flop_clocks.values())} flops, largest distance {distances[-1]:.1f} um")


if __name__ == "__main__":
    main()
