#!/usr/bin/env python3
import argparse
import csv
import re

# REGIONS
# The upper half's rows end at x 1000.80 um, 10.08 um short of the notch. The
# last TopMetal1 straps that their rails reach are VDD at x 945.88 um and VSS
# at x 955.88 um (5 um wide); the VDD strap at x 1005.88 um runs beside the
# row ends without touching them.
REGIONS = [
    ("upper half, rail ends past the VDD strap at 945.88", 948.38, 1000.80, 714.42, 1436.0),
    ("  of which y 940 to 1020", 948.38, 1000.80, 940.0, 1020.0),
    ("  of which x 980 to the row end, y 960 to 1000", 980.0, 1000.80, 960.0, 1000.0),
    ("upper half, between the VDD straps at 885.88 and 945.88", 888.38, 943.38, 714.42, 1436.0),
]


def placements(path):
    text = open(path).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    pattern = r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIRM|FIXED) \( (-?\d+) (-?\d+) \)"
    for name, master, x, y in re.findall(pattern, components, re.M):
        yield name.replace("\\", ""), master, int(x) / 1000, int(y) / 1000


def instance_power(path):
    with open(path) as file:
        return {row["instance"].replace("\\", ""): float(row["total_w"]) for row in csv.DictReader(file, delimiter="\t")}


def worst_pins(path, supply, count):
    with open(path) as file:
        rows = [(supply - float(row["Voltage"]) if supply else float(row["Voltage"]), row["Instance"],
                 float(row["X location"]), float(row["Y location"])) for row in csv.DictReader(file)]
    rows.sort(reverse=True)
    return rows[:count]


def rail_currents(path, rail_y, low, high):
    """Largest current in a Metal1 rail between low and high, in A, with its place."""
    best = (0.0, 0.0)
    with open(path) as file:
        for row in csv.DictReader(file):
            if row["Node0 Layer"] != "Metal1" or row["Node1 Layer"] != "Metal1":
                continue
            if abs(float(row["Node0 Y location"]) - rail_y) > 0.01 or abs(float(row["Node1 Y location"]) - rail_y) > 0.01:
                continue
            x = (float(row["Node0 X location"]) + float(row["Node1 X location"])) / 2
            if low <= x <= high and float(row["Current"]) > best[0]:
                best = (float(row["Current"]), x)
    return best


def main():
    parser = argparse.ArgumentParser(description="Worst pins of a supply net, and power near the notch's west edge.")
    parser.add_argument("def_file")
    parser.add_argument("instances", help="power/instances.tsv of the sign-off run")
    parser.add_argument("voltage", help="ir/NET.voltage.csv of the sign-off run")
    parser.add_argument("--supply", type=float, default=1.2, help="net voltage; 0 for a ground net")
    parser.add_argument("--current", help="ir/NET.current.csv, for the rail current")
    parser.add_argument("--rail", type=float, default=979.02, help="rail y in um for --current")
    parser.add_argument("--pins", type=int, default=5)
    arguments = parser.parse_args()

    for drop, name, x, y in worst_pins(arguments.voltage, arguments.supply, arguments.pins):
        print(f"{drop * 1e3:.3f} mV ({drop / 1.2 * 100:.4f} %) {name} ({x:.2f}, {y:.2f})")

    power = instance_power(arguments.instances)
    total = 0.0
    regions = {label: [0, 0.0, []] for label, *_ in REGIONS}
    for name, master, x, y in placements(arguments.def_file):
        watts = power.get(name, 0.0)
        total += watts
        for label, x0, x1, y0, y1 in REGIONS:
            if x0 <= x < x1 and y0 <= y < y1:
                regions[label][0] += 1
                regions[label][1] += watts
                regions[label][2].append((watts, name, master, x, y))
    print(f"power of the layout {total * 1e3:.2f} mW")
    for label, (cells, watts, _) in regions.items():
        print(f"  {label:58s} {cells:5d} cells {watts * 1e6:8.1f} uW")
    label = REGIONS[2][0]
    for watts, name, master, x, y in sorted(regions[label][2], reverse=True)[:5]:
        print(f"    {watts * 1e6:6.2f} uW {name} {master} ({x:.1f}, {y:.1f})")

    if arguments.current:
        amps, x = rail_currents(arguments.current, arguments.rail, 940.0, 1001.0)
        print(f"rail y {arguments.rail:.2f}: {amps * 1e6:.1f} uA at most between x 940 and 1001, at x {x:.1f}")


if __name__ == "__main__":
    main()
