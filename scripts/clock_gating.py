#!/usr/bin/env python3
"""Clock gates of the synthesized netlist, by register group."""

import argparse
import re
import sys
from collections import OrderedDict

MIN_BITS = 8
COARSE_GATES = ("u_window[*].u_ddc.u_clock_gate.u_cell", "u_engine[*].u_fft.u_clock_gate.u_cell")
ENABLE_CELL = re.compile(r"\$_(?:S?DFF|DFFSR|ALDFF|SDFFC)E_")
GATE_DETAIL = re.compile(r"behind the clock gate (\S+)")


def matches(name, pattern):
    """A pattern in which only * is special, so brackets of names stand as written."""
    expression = ".*".join(re.escape(part) for part in pattern.split("*"))
    return re.fullmatch(expression, name) is not None


def read_record(path):
    groups = OrderedDict()
    columns = None
    with open(path) as record:
        for number, line in enumerate(record, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            if line.startswith("#"):
                if line.startswith("# source"):
                    columns = line[2:].split("\t")
                continue
            fields = line.split("\t")
            if columns is None or len(fields) != len(columns):
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
            row = dict(zip(columns, fields))
            if row["fate"] != "kept":
                continue
            name = re.sub(r"\[\d+\]$", "", row["source"])
            group = groups.setdefault(name, {"bits": 0, "enable": 0, "gated": 0, "coarse": 0, "gates": set()})
            group["bits"] += 1
            if ENABLE_CELL.search(row["instance"]):
                group["enable"] += 1
            # A group behind only its window's or engine's gate is clocked on
            # every cycle while that unit runs, so it needs a gate of its own.
            gate = GATE_DETAIL.search(row["detail"])
            if gate:
                gate_name = gate.group(1)
                group["gates"].add(gate_name)
                if any(matches(gate_name, pattern) for pattern in COARSE_GATES):
                    group["coarse"] += 1
                else:
                    group["gated"] += 1
    if columns is None:
        raise ValueError(f"{path}: no column header")
    return groups


def read_free_list(path):
    entries = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            parts = line.split(None, 1)
            if len(parts) != 2:
                raise ValueError(f"{path}:{number}: a pattern needs a reason")
            entries.append(parts)
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record", help="register record of synthesis (tab-separated)")
    parser.add_argument("free_list", help="groups that load on every edge of their clock, with reasons")
    arguments = parser.parse_args()

    try:
        groups = read_record(arguments.record)
        free = read_free_list(arguments.free_list)
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        print("CLOCK GATING FAIL")
        return 1

    bits = sum(group["bits"] for group in groups.values())
    gated = sum(group["gated"] for group in groups.values())
    coarse = sum(group["coarse"] for group in groups.values())
    gates = set().union(*(group["gates"] for group in groups.values())) if groups else set()
    if bits == 0:
        print("ERROR the record lists no register")
        print("CLOCK GATING FAIL")
        return 1

    failures = []
    used = set()
    for name, group in groups.items():
        if group["bits"] < MIN_BITS or group["gated"] == group["bits"]:
            continue
        ungated = group["bits"] - group["gated"]
        if group["enable"]:
            failures.append(f"{name}: {ungated} of {group['bits']} bits hold through a multiplexer behind no gate of their own")
            continue
        match = next((pattern for pattern, _ in free if matches(name, pattern)), None)
        if match is None:
            failures.append(f"{name}: {ungated} of {group['bits']} bits behind no gate of their own, and not listed as free-running")
        else:
            used.add(match)

    for pattern, _ in free:
        if pattern not in used:
            failures.append(f"free-running entry {pattern} fits no ungated group")

    print(f"registers {bits}")
    print(f"behind a gate of their own enable {gated} ({100.0 * gated / bits:.1f}%)")
    print(f"behind only a window or engine gate {coarse} ({100.0 * coarse / bits:.1f}%)")
    print(f"behind any gate {gated + coarse} ({100.0 * (gated + coarse) / bits:.1f}%)")
    print(f"clock gates {len(gates)}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("CLOCK GATING " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
