#!/usr/bin/env python3
import argparse
import collections
import statistics


def read_table(path):
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in file]


def read_layout(prefix):
    """Tree cells by name and register sinks (SRAM clock pins left out)."""
    tree = {}
    for row in read_table(prefix + "_tree.tsv"):
        row["arrival"] = float(row["arrival_ns"])
        row["fanout"] = int(row["fanout"])
        row["span"] = float(row["span_um"])
        tree[row["cell"]] = row
    sinks = []
    for row in read_table(prefix + "_sinks.tsv"):
        if row["cell"].startswith("RM_"):
            continue
        row["arrival"] = float(row["arrival_ns"])
        row["path"] = list(reversed(row["path"].split(",")))
        sinks.append(row)
    return tree, sinks


def short(master):
    return master.replace("sg13g2_", "")


def spread(sinks):
    arrivals = sorted(sink["arrival"] for sink in sinks)
    count = len(arrivals)

    def share(fraction):
        return arrivals[min(count - 1, int(fraction * count))]

    print(f"{count} register sinks: min {arrivals[0]:.3f}, mean {statistics.mean(arrivals):.3f}, "
          f"max {arrivals[-1]:.3f} ns; skew {1000 * (arrivals[-1] - arrivals[0]):.0f} ps, "
          f"1% to 99% {1000 * (share(0.99) - share(0.01)):.0f} ps")


def by_gates(tree, sinks):
    groups = collections.defaultdict(list)
    for sink in sinks:
        gates = sum("lgcp" in tree[cell]["master"] for cell in sink["path"])
        groups[(gates, len(sink["path"]))].append(sink["arrival"])
    print("gates  tree cells  sinks    min ns   mean ns    max ns")
    for (gates, cells), arrivals in sorted(groups.items()):
        print(f"{gates:5d} {cells:11d} {len(arrivals):6d} {min(arrivals):9.3f} "
              f"{statistics.mean(arrivals):9.3f} {max(arrivals):9.3f}")


def path_text(tree, path):
    return " > ".join(f"{cell} ({short(tree[cell]['master'])}, {tree[cell]['arrival']:.3f}, "
                      f"fanout {tree[cell]['fanout']}, {tree[cell]['span']:.0f} um)" for cell in path)


def ends(tree, sinks, low, high):
    for label, chosen in ((f"before {low:.3f} ns", lambda arrival: arrival < low),
                          (f"after {high:.3f} ns", lambda arrival: arrival > high)):
        groups = collections.defaultdict(list)
        for sink in sinks:
            if chosen(sink["arrival"]):
                groups[tuple(sink["path"])].append(sink)
        print(f"sinks {label}: {sum(len(group) for group in groups.values())}")
        for path, group in sorted(groups.items(), key=lambda item: min(s["arrival"] for s in item[1])):
            arrivals = [sink["arrival"] for sink in group]
            print(f"  {len(group)} sinks at {min(arrivals):.3f} to {max(arrivals):.3f} ns, "
                  f"such as {group[0]['sink']} ({float(group[0]['x']):.0f}, {float(group[0]['y']):.0f})")
            print(f"    {path_text(tree, path)}")


def shift(estimated, routed, level):
    """Mean arrival of each branch at a tree level, estimated and routed."""
    _, estimated_sinks = estimated
    tree, routed_sinks = routed
    before = {sink["sink"]: sink["arrival"] for sink in estimated_sinks}
    branches = collections.defaultdict(list)
    for sink in routed_sinks:
        if len(sink["path"]) > level and sink["sink"] in before:
            branches[sink["path"][level]].append((before[sink["sink"]], sink["arrival"]))
    print(f"branches at tree level {level}: sinks, estimated and routed mean (ns), shift (ns)")
    for cell, pairs in sorted(branches.items(), key=lambda item: -len(item[1])):
        first = statistics.mean(pair[0] for pair in pairs)
        second = statistics.mean(pair[1] for pair in pairs)
        print(f"  {cell:40s} {short(tree[cell]['master']):8s} {len(pairs):5d} {first:7.3f} {second:7.3f} "
              f"{second - first:+7.3f}")


def main():
    parser = argparse.ArgumentParser(description="Summary of the tables that clock_sinks.tcl writes.")
    parser.add_argument("prefix", help="tables PREFIX_sinks.tsv and PREFIX_tree.tsv")
    parser.add_argument("--ends", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        help="list the sinks earlier than LOW and later than HIGH (ns) by tree path")
    parser.add_argument("--estimated", help="tables of the same tree with estimated wires, for the branch shifts")
    parser.add_argument("--level", type=int, default=3, help="tree level of the branches")
    arguments = parser.parse_args()

    tree, sinks = read_layout(arguments.prefix)
    spread(sinks)
    by_gates(tree, sinks)
    if arguments.ends:
        ends(tree, sinks, *arguments.ends)
    if arguments.estimated:
        shift(read_layout(arguments.estimated), (tree, sinks), arguments.level)


if __name__ == "__main__":
    main()
