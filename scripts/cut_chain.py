#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from scan_chains import Netlist, ScanError, read_cell_outputs, trace_chains


def main():
    parser = argparse.ArgumentParser(
        description="Copies a netlist with one scan chain cut: a flop's scan input is moved onto the net "
                    "that feeds the flop before it, which drops that flop from the chain.")
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, help="flop to move, counted from scan_in; the middle by default")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, read_cell_outputs(args.models))
    try:
        chains, faults = trace_chains(netlist)
    except ScanError as error:
        print("FAIL %s" % error)
        return 1
    if faults:
        print("FAIL the netlist is faulty before the cut: %s" % "; ".join(faults))
        return 1
    if not 0 <= args.chain < len(chains):
        print("FAIL there is no chain %d" % args.chain)
        return 1
    flops = chains[args.chain]["flops"]
    position = len(flops) // 2 if args.position is None else args.position
    if not 1 <= position < len(flops):
        print("FAIL chain %d has no flop %d with one before it" % (args.chain, position))
        return 1

    moved, skipped = flops[position], flops[position - 1]
    old_net = netlist.net(moved, "SCD")
    new_net = netlist.net(skipped, "SCD")

    # The instance is found by its name as written, escaped or plain.
    text = netlist.text
    name = re.escape("\\" + moved + " ") if not re.fullmatch(r"\w+", moved) else r"\b" + re.escape(moved) + r"\s"
    match = re.search(r"^\s*\w+\s+" + name + r"\s*\(", text, re.M)
    if not match:
        print("FAIL instance %s not found in the text" % moved)
        return 1
    end = text.index(";", match.end())
    statement = text[match.start():end]
    pin = re.compile(r"\.SCD\(\s*" + re.escape(netlist.raw[old_net]) + r"\s*\)")
    if len(pin.findall(statement)) != 1:
        print("FAIL %s has no single SCD connection to %s" % (moved, old_net))
        return 1
    # An escaped name ends at white space, so one is kept before the bracket.
    replacement = netlist.raw[new_net] + (" " if netlist.raw[new_net].startswith("\\") else "")
    statement = pin.sub(lambda found: ".SCD(%s)" % replacement, statement)
    Path(args.output).write_text(text[:match.start()] + statement + text[end:])

    print("chain %d cut: %s (flop %d) takes its scan data from %s in place of %s, so %s drops out "
          "and the chain is %d flops long" % (args.chain, moved, position, new_net, old_net, skipped, len(flops) - 1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
