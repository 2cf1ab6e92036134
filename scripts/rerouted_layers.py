#!/usr/bin/env python3
"""Nets whose routing differs between two routed DEFs, and the layers of their wires."""

import argparse
import re
import sys
from collections import Counter

WIRE = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)")


def read_nets(path):
    text = open(path).read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
    if not match:
        sys.exit(f"{path}: no NETS section")
    nets = {}
    for entry in match.group(1).split(" ;\n"):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        routing = entry.split("+ ROUTED", 1)
        nets[name] = routing[1] if len(routing) > 1 else ""
    return nets


def layers(routing):
    return {layer for layer in WIRE.findall("ROUTED" + routing)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="routed DEF before the change")
    parser.add_argument("final", help="routed DEF after it")
    arguments = parser.parse_args()

    start = read_nets(arguments.start)
    final = read_nets(arguments.final)
    kept = start.keys() & final.keys()
    changed = sorted(name for name in kept if start[name] != final[name])
    added = sorted(final.keys() - start.keys())
    removed = sorted(start.keys() - final.keys())

    by_layer = Counter()
    for name in changed + added:
        before = layers(start.get(name, ""))
        after = layers(final[name])
        for layer in before | after:
            by_layer[layer] += 1

    print(f"nets in both layouts {len(kept)}, routed again {len(changed)}, added {len(added)}, removed {len(removed)}")
    print("layers of the wires of nets routed again or added (a net counts once on each layer it uses):")
    for layer in sorted(by_layer):
        print(f"  {layer:10s} {by_layer[layer]}")


if __name__ == "__main__":
    main()
