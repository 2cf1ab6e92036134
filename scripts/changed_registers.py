#!/usr/bin/env python3
"""Registers whose next state differs between two netlists, from the equivalence report."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the equivalence run, registers paired by name")
    parser.add_argument("out", help="one instance name a line, escaped as the layout database writes it")
    arguments = parser.parse_args()

    report = json.load(open(arguments.report))
    diagnosis = report.get("diagnosis")
    if not diagnosis or "failing" not in diagnosis:
        sys.exit(f"{arguments.report}: no diagnosis of the points that differ")
    if diagnosis.get("undecided", 0):
        sys.exit(f"{arguments.report}: {diagnosis['undecided']} points undecided")
    if report["comparison"].get("differences_truncated"):
        sys.exit(f"{arguments.report}: the list of differences is cut short")

    names = set()
    for point in diagnosis["failing"]:
        name, _, pin = point["candidate"].rpartition(":")
        if pin != "data":
            sys.exit(f"{arguments.report}: a point that differs at {point['candidate']}, not at a register's data")
        names.add(re.sub(r"([\[\]])", r"\\\1", name))
    if len(names) != diagnosis["failing_found"]:
        sys.exit(f"{arguments.report}: {diagnosis['failing_found']} points differ, {len(names)} read")

    with open(arguments.out, "w") as out:
        for name in sorted(names):
            print(name, file=out)
    print(f"Changed registers: {len(names)}")


if __name__ == "__main__":
    main()
