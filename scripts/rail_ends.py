#!/usr/bin/env python3
"""Distance from each supply rail's end to the rail's last via to a strap.

Reads the special nets of a routed DEF. A row's rail is a Metal1 FOLLOWPIN
segment, joined with any Metal1 stripe of the same net that extends it on
its line (the flow's rail extensions); it meets the grid where a via1 of the same net stands on it. For
each end of each segment the script takes the distance from the end to the
nearest such via, groups the ends by net, side and end coordinate, and
prints one line per group: rows, the rails' y span and the largest
distance. A segment with no via at all is an error, since its rail would
float.

    python3 scripts/rail_ends.py build/4windows/layout/final.def --min-um 8

Only groups whose largest distance is at least --min-um are printed. The
script exits 1 when the DEF has no followpin or no via1 of a supply net, or
a line of the SPECIALNETS section that it does not read.
"""

import argparse
import re
import sys
from bisect import bisect_left
from collections import defaultdict

NET_RE = re.compile(r"^\s*-\s+(\S+)")
FOLLOW_RE = re.compile(
    r"(?<!Top)Metal1\s+([1-9]\d*)\s+\+\s+SHAPE\s+(?:FOLLOWPIN|STRIPE)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
VIA1_RE = re.compile(r"(?<!Top)Metal1\s+0\s+\+\s+SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(via1_\S+)")
OTHER_RE = re.compile(
    r"(ROUTED|NEW)\s+(Metal\d|TopMetal\d)\s+\d+\s+\+\s+SHAPE\s+\S+\s+\(\s*-?\d+\s+-?\d+\s*\)")


def read_def(path):
    units = None
    rails = defaultdict(list)   # net -> [(y, x1, x2)]
    vias = defaultdict(lambda: defaultdict(list))  # net -> y -> [x]
    in_special = False
    net = None
    unread = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                in_special = False
                continue
            if not in_special:
                continue
            stripped = line.strip()
            if not stripped or stripped == ";":
                continue
            match = NET_RE.match(line)
            if match:
                net = match.group(1)
                continue
            if stripped.startswith("+ USE") or stripped.startswith("+ FIXED"):
                continue
            match = FOLLOW_RE.search(line)
            if match:
                _, x1, y1, x2, y2 = (int(v) for v in match.groups())
                if y1 != y2:
                    unread.append((number, stripped))
                    continue
                rails[net].append((y1, min(x1, x2), max(x1, x2)))
                continue
            match = VIA1_RE.search(line)
            if match:
                x, y = int(match.group(1)), int(match.group(2))
                vias[net][y].append(x)
                continue
            if OTHER_RE.search(line):
                continue
            unread.append((number, stripped))
    if units is None:
        sys.exit(f"{path}: no UNITS DISTANCE MICRONS line")
    if unread:
        for number, text in unread[:10]:
            print(f"{path}:{number}: unread special-net line: {text}", file=sys.stderr)
        sys.exit(1)
    return units, merge(rails), vias


def merge(rails):
    """Join touching or overlapping segments of one net on one line."""
    joined = {}
    for net, segments in rails.items():
        out = []
        for y, x1, x2 in sorted(segments):
            if out and out[-1][0] == y and x1 <= out[-1][2]:
                out[-1] = (y, out[-1][1], max(out[-1][2], x2))
            else:
                out.append((y, x1, x2))
        joined[net] = out
    return joined


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--min-um", type=float, default=8.0)
    args = parser.parse_args()

    units, rails, vias = read_def(args.def_file)
    failed = False
    print(f"{'net':<5} {'side':<5} {'end x um':>10} {'rows':>5} {'y from':>9} {'y to':>9} {'max um':>7}")
    for net in args.nets.split(","):
        if not rails.get(net) or not vias.get(net):
            print(f"{net}: no followpin rail or no via1 in {args.def_file}", file=sys.stderr)
            failed = True
            continue
        groups = defaultdict(list)
        worst = 0.0
        for y, x1, x2 in rails[net]:
            xs = sorted(x for x in vias[net].get(y, []) if x1 <= x <= x2)
            if not xs:
                print(f"{net}: rail at y {y / units:.2f} from x {x1 / units:.2f} "
                      f"to {x2 / units:.2f} has no via1", file=sys.stderr)
                failed = True
                continue
            for side, end, gap in (("west", x1, xs[0] - x1), ("east", x2, x2 - xs[-1])):
                groups[(side, end)].append((y, gap / units))
                worst = max(worst, gap / units)
        for (side, end), items in sorted(groups.items(), key=lambda kv: (kv[0][1], kv[0][0])):
            top = max(g for _, g in items)
            if top < args.min_um:
                continue
            ys = [y for y, _ in items]
            print(f"{net:<5} {side:<5} {end / units:>10.2f} {len(items):>5} "
                  f"{min(ys) / units:>9.2f} {max(ys) / units:>9.2f} {top:>7.2f}")
        print(f"{net:<5} worst {worst:.2f} um over {len(rails[net])} rail segments")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
