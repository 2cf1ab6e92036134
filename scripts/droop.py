#!/usr/bin/env python3
"""Droop of the average workload cycle on a configuration's decap.

The specification's Decoupling section sizes the decap from the workload
power at the sign-off command's power corner (typical, 1.20 V): the charge of
one cycle, C_sw = P / (V^2 f), shares with the decap capacitance C_d, and the
supply droops by C_sw / (C_sw + C_d), at most 10%. This script takes the power
and the clock period from the sign-off run's report.json, the decap cells from
the DEF that the configuration's sign-off file names, and each cell's
capacitance at the slow corner from the flow settings' DECAP_CELLS. It fails
when the droop is above the limit, or when a figure, the DEF's components or a
setting cannot be read.

    droop.py SIGNOFF_TOML REPORT_JSON --config flow/config.mk [--config ...]
"""
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

VOLTAGE = 1.20
LIMIT_PERCENT = 10.0


def read_settings(paths):
    settings = {}
    for path in paths:
        text = re.sub(r"\\\n", " ", Path(path).read_text())
        for line in text.splitlines():
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def decap_cells(settings):
    if "DECAP_CELLS" not in settings:
        sys.exit("droop: DECAP_CELLS is in none of the flow settings")
    fields = settings["DECAP_CELLS"].split()
    if not fields or len(fields) % 2:
        sys.exit(f"droop: DECAP_CELLS not read: {settings['DECAP_CELLS']}")
    return {fields[i]: float(fields[i + 1]) for i in range(0, len(fields), 2)}


def count_components(def_path):
    """Counts each master in the DEF's COMPONENTS section, and checks the
    count against the section's header."""
    text = Path(def_path).read_text()
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        sys.exit(f"droop: no COMPONENTS section in {def_path}")
    declared = int(match.group(1))
    counts = {}
    total = 0
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            sys.exit(f"droop: component not read in {def_path}: {statement[:80]}")
        counts[words[2]] = counts.get(words[2], 0) + 1
        total += 1
    if total != declared:
        sys.exit(f"droop: {def_path} declares {declared} components and holds {total}")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Droop of the average workload cycle on the decap.")
    parser.add_argument("signoff_toml", help="the configuration's sign-off file, whose [files] def is read")
    parser.add_argument("report", help="report.json of the configuration's sign-off run")
    parser.add_argument("--config", required=True, action="append",
                        help="flow settings; a later file's setting replaces an earlier one's")
    parser.add_argument("--def", dest="def_file", help="a DEF to read instead of the sign-off file's")
    args = parser.parse_args()

    files = tomllib.loads(Path(args.signoff_toml).read_text()).get("files", {})
    def_file = args.def_file or files.get("def")
    if not def_file:
        sys.exit(f"droop: {args.signoff_toml} names no DEF")
    figures = json.loads(Path(args.report).read_text()).get("figures", {})
    for key in ("power_mw", "period_ns"):
        if not isinstance(figures.get(key), (int, float)):
            sys.exit(f"droop: {key} missing from {args.report}")
    cells = decap_cells(read_settings(args.config))
    counts = count_components(def_file)

    decap_pf = 0.0
    for master, capacitance in cells.items():
        number = counts.get(master, 0)
        decap_pf += number * capacitance / 1000.0
        print(f"{master}: {number} cells of {capacitance} fF")
    if decap_pf <= 0.0:
        sys.exit(f"droop: no decap cell in {def_file}")
    power_mw = figures["power_mw"]
    frequency_mhz = 1000.0 / figures["period_ns"]
    switched_pf = power_mw * 1e-3 / (VOLTAGE ** 2 * frequency_mhz * 1e6) * 1e12
    droop = 100.0 * switched_pf / (switched_pf + decap_pf)
    print(f"power {power_mw:.2f} mW at {frequency_mhz:.1f} MHz and {VOLTAGE:.2f} V: {switched_pf:.1f} pF switched a cycle")
    print(f"decap {decap_pf:.1f} pF in {def_file}; 9 x C_sw = {9 * switched_pf:.1f} pF")
    verdict = "PASS" if droop <= LIMIT_PERCENT else "FAIL"
    print(f"DROOP {verdict}: {droop:.3f}% against at most {LIMIT_PERCENT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
