#!/usr/bin/env python3
"""Break a sign-off power run down by group and by unit.

Reads the power check's per-instance table (power/instances.tsv) and the
netlist that it was computed on (layout/final.v), both from the folder of a
sign-off run with the power check, and writes one table by group and one by
unit, in mW, with the figures of report.json for comparison.

Groups: clock buffers and their nets, clock gates, flops, combinational
cells, SRAM macros, each counted as internal plus switching power (the
switching power of a net counts for its driver), and leakage of every
instance apart.

Units: a register counts for the unit that its name gives (a window's
downconverter is split into NCO and mixer, CIC integrators, and combs and
output). A combinational cell counts for the unit of the first register or
SRAM whose input cone holds it, as the synthesis unit table does; one that
only reaches ports counts for the unit of those ports. A clock buffer or gate
counts for the unit that all the registers below it share, or for the clock
trunk where they differ.

    power_breakdown.py RUN_FOLDER [--tsv OUT.tsv] [--rst OUT.rst]
    power_breakdown.py --compare BEFORE.tsv AFTER.tsv

Exits 1 when an input is missing, a line of the table can't be read, or the
groups do not add up to the run's power_mw within 0.01 mW.
"""

import argparse
import json
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

FLOP = re.compile(r"^sg13g2_(sdf|df|dl)")
GATE = re.compile(r"^sg13g2_(s?lgcp)")
SRAM = re.compile(r"^RM_IHPSG13_")
NO_POWER = re.compile(r"^sg13g2_(decap|fill|antenna)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
# Data inputs of a register or SRAM whose cones define the units; scan
# inputs (SCD, SCE) and resets are left out, as in synthesis.
CONE_PINS = re.compile(r"^(D|A_ADDR|A_DIN|A_BM|A_MEN|A_WEN|A_REN|B_ADDR|B_DIN|B_BM|B_MEN|B_WEN|B_REN)")

DDC_PARTS = [
    ("NCO and mixer", ("ftw", "decim[", "phase", "cosine", "minus_sine", "adc_delayed", "product_")),
    ("CIC integrators", ("integrator_",)),
    ("combs and output", ("decim_count", "comb_", "rounding_", "sample")),
]

UNIT_ORDER = []
for w in range(4):
    for part in ("NCO and mixer", "CIC integrators", "combs and output", "frame writer", "clock"):
        UNIT_ORDER.append(f"window {w} {part}")
UNIT_ORDER += ["scheduler", "crossbar"]
for e in range(2):
    UNIT_ORDER += [f"engine {e}", f"power unit {e}"]
for b in range(2):
    UNIT_ORDER.append(f"bank {b}")
UNIT_ORDER += ["stream output", "configuration registers", "resets and ADC register", "clock trunk"]


def register_unit(name):
    """The unit of a register, SRAM or named gate from its instance name."""
    m = re.match(r"u_window\[(\d)\]\.u_(ddc|writer|buffer)\.(.*)", name)
    if m:
        w, block, rest = m.groups()
        if block in ("writer", "buffer"):
            return f"window {w} frame writer"
        # The low-power build keeps the upper integrator and comb bits apart.
        rest = re.sub(r"^g_upper\[\d\]\.(u_\w+_gate\.)?(upper_)?", "", rest)
        if not rest or rest.startswith("u_cell"):
            return f"window {w} clock"
        for part, prefixes in DDC_PARTS:
            if rest.startswith(prefixes):
                return f"window {w} {part}"
        return f"window {w} clock"
    m = re.match(r"u_engine\[(\d)\]\.u_(fft|data|power)", name)
    if m:
        e, block = m.groups()
        return f"power unit {e}" if block == "power" else f"engine {e}"
    m = re.match(r"u_bank\[(\d)\]", name)
    if m:
        return f"bank {m.group(1)}"
    for prefix, unit in (("u_scheduler", "scheduler"), ("u_crossbar", "crossbar"),
                         ("u_stream", "stream output"), ("u_config", "configuration registers")):
        if name.startswith(prefix):
            return unit
    return "resets and ADC register"


def port_unit(port):
    if port.startswith("m_axis"):
        return "stream output"
    if port.startswith("s_axil"):
        return "configuration registers"
    return "resets and ADC register"


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}); assign statements as net aliases."""
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    instances = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout", "endmodule", "//")):
            continue
        if statement.startswith("assign"):
            m = re.match(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
            if m:
                aliases[m.group(1)] = m.group(2)
            continue
        m = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not m:
            raise SystemExit(f"power_breakdown: netlist statement not read: {statement[:80]}")
        cell, name, pins = m.groups()
        name = name.lstrip("\\")
        connections = {}
        for pm in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            connections[pm.group(1)] = pm.group(2).strip().lstrip("\\")
        instances[name] = (cell, connections)
    return instances, aliases


def assign_units(instances, aliases):
    def canon(net):
        seen = 0
        while net in aliases and seen < 10:
            net, seen = aliases[net], seen + 1
        return net.lstrip("\\")

    driver = {}
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            net = canon(net)
            is_output = pin in OUTPUT_PINS or (SRAM.match(cell) and "DOUT" in pin)
            if is_output:
                driver[net] = name
            else:
                loads[net].append((name, pin))

    unit = {}
    # Registers, SRAMs and named gates by name.
    for name, (cell, _) in instances.items():
        if FLOP.match(cell) or SRAM.match(cell):
            unit[name] = register_unit(name)

    # Combinational cells: the first register whose input cone holds them.
    def cone_inputs(name):
        cell, pins = instances[name]
        for pin, net in pins.items():
            if net and (FLOP.match(cell) or SRAM.match(cell)) and not CONE_PINS.match(pin):
                continue
            if pin in OUTPUT_PINS or "DOUT" in pin:
                continue
            yield canon(net)

    clock_cells = set()
    # Clock network: cells whose outputs reach a clock pin through buffers and gates.
    frontier = deque()
    for net, pin_loads in loads.items():
        if any(pin in CLOCK_PINS for _, pin in pin_loads):
            frontier.append(net)
    seen_nets = set()
    while frontier:
        net = frontier.popleft()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        d = driver.get(net)
        if d is None or d in clock_cells:
            continue
        cell = instances[d][0]
        if FLOP.match(cell):
            continue
        clock_cells.add(d)
        for pin, n in instances[d][1].items():
            if pin in ("A", "CLK") and n:
                frontier.append(canon(n))

    for name in sorted(n for n in instances if n in unit):
        queue = deque(cone_inputs(name))
        owner = unit[name]
        while queue:
            net = queue.popleft()
            d = driver.get(net)
            if d is None or d in unit or d in clock_cells:
                continue
            cell = instances[d][0]
            if FLOP.match(cell) or SRAM.match(cell) or GATE.match(cell):
                continue
            unit[d] = owner
            queue.extend(cone_inputs(d))

    # Cells left: those that reach only ports, then constants and the rest.
    output_ports = {}
    for name, (cell, pins) in instances.items():
        pass
    for name, (cell, pins) in instances.items():
        if name in unit or name in clock_cells:
            continue
        out_nets = [canon(n) for p, n in pins.items() if p in OUTPUT_PINS and n]
        found = None
        queue = deque(out_nets)
        seen = set()
        while queue and found is None:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            if not loads.get(net):
                found = port_unit(net)
                break
            for load, pin in loads[net]:
                if load in unit:
                    found = unit[load]
                    break
                lc, lp = instances[load]
                queue.extend(canon(n) for p, n in lp.items() if p in OUTPUT_PINS and n)
        unit[name] = found or "resets and ADC register"

    # Clock cells: the unit shared by every register below, else the trunk.
    below = {}

    def sinks(name, depth=0):
        if name in below:
            return below[name]
        result = set()
        cell, pins = instances[name]
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS or not net:
                continue
            for load, lpin in loads.get(canon(net), []):
                if load in clock_cells and depth < 64:
                    result |= sinks(load, depth + 1)
                elif lpin in CLOCK_PINS:
                    result.add(unit.get(load, register_unit(load)))
        below[name] = result
        return result

    for name in clock_cells:
        shared = sinks(name)
        unit[name] = next(iter(shared)) if len(shared) == 1 else "clock trunk"
    return unit, clock_cells


def group_of(name, cell, clock_cells):
    if SRAM.match(cell):
        return "SRAM macros"
    if GATE.match(cell):
        return "clock gates"
    if FLOP.match(cell):
        return "flops"
    if name in clock_cells:
        return "clock buffers and nets"
    return "combinational cells"


GROUPS = ["clock buffers and nets", "clock gates", "flops", "combinational cells", "SRAM macros", "leakage"]


def breakdown(folder):
    folder = Path(folder)
    report = json.loads((folder / "report.json").read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "workload_ns", "workload_energy_nj"):
        if key not in figures:
            raise SystemExit(f"power_breakdown: {key} missing from {folder / 'report.json'}")
    instances, aliases = read_netlist(folder / "layout" / "final.v")
    unit, clock_cells = assign_units(instances, aliases)
    by_group = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    lines = (folder / "power" / "instances.tsv").read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        raise SystemExit("power_breakdown: instances.tsv has no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise SystemExit(f"power_breakdown: line not read: {line[:80]}")
        name, cell = fields[0], fields[1]
        internal, switching, leakage = (float(x) * 1e3 for x in fields[2:5])
        if NO_POWER.match(cell) or cell.startswith("sg13g2_tie"):
            by_group["leakage"] += leakage
            by_group["combinational cells"] += internal + switching
            by_unit["fill, decap, antenna, ties"]["dynamic"] += internal + switching
            by_unit["fill, decap, antenna, ties"]["leakage"] += leakage
            continue
        if name not in instances:
            raise SystemExit(f"power_breakdown: {name} is in the table but not in the netlist")
        group = group_of(name, cell, clock_cells)
        by_group[group] += internal + switching
        by_group["leakage"] += leakage
        u = unit[name]
        by_unit[u][group] += internal + switching
        by_unit[u]["dynamic"] += internal + switching
        by_unit[u]["leakage"] += leakage
    total = sum(by_group.values())
    if abs(total - figures["power_mw"]) > 0.01:
        raise SystemExit(f"power_breakdown: groups add to {total:.3f} mW, the run gives {figures['power_mw']:.3f}")
    return figures, by_group, by_unit


def write_tsv(path, figures, by_group, by_unit):
    with open(path, "w") as out:
        out.write("# Generated by scripts/power_breakdown.py; do not edit. mW.\n")
        for key in ("power_mw", "workload_ns", "workload_energy_nj"):
            out.write(f"figure\t{key}\t{figures[key]:.4f}\n")
        for g in GROUPS:
            out.write(f"group\t{g}\t{by_group.get(g, 0.0):.4f}\n")
        for u in sorted(by_unit, key=lambda u: (UNIT_ORDER.index(u) if u in UNIT_ORDER else 99, u)):
            parts = by_unit[u]
            out.write(f"unit\t{u}\t{parts['dynamic'] + parts['leakage']:.4f}\t"
                      + "\t".join(f"{parts.get(g, 0.0):.4f}" for g in GROUPS[:5]) + "\n")


def read_tsv(path):
    figures, groups, units = {}, {}, {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "figure":
            figures[fields[1]] = float(fields[2])
        elif fields[0] == "group":
            groups[fields[1]] = float(fields[2])
        elif fields[0] == "unit":
            units[fields[1]] = [float(x) for x in fields[2:]]
        else:
            raise SystemExit(f"power_breakdown: line not read in {path}: {line[:80]}")
    return figures, groups, units


def print_tables(figures, by_group, by_unit):
    print(f"power_mw {figures['power_mw']:.3f}  workload_ns {figures['workload_ns']:.1f}  "
          f"workload_energy_nj {figures['workload_energy_nj']:.1f}")
    for g in GROUPS:
        print(f"  {g:<28} {by_group.get(g, 0.0):8.3f}")
    print(f"  {'unit':<34} {'total':>7} " + " ".join(f"{g.split()[0][:6]:>7}" for g in GROUPS[:5]))
    for u in sorted(by_unit, key=lambda u: -(by_unit[u]['dynamic'] + by_unit[u]['leakage'])):
        p = by_unit[u]
        print(f"  {u:<34} {p['dynamic'] + p['leakage']:7.3f} " + " ".join(f"{p.get(g, 0.0):7.3f}" for g in GROUPS[:5]))


def compare(before, after):
    fb, gb, ub = read_tsv(before)
    fa, ga, ua = read_tsv(after)
    print(f"{'':<36} {'before':>8} {'after':>8} {'change':>8}")
    for key in ("power_mw", "workload_ns", "workload_energy_nj"):
        print(f"{key:<36} {fb[key]:8.2f} {fa[key]:8.2f} {fa[key] - fb[key]:8.2f}")
    for g in GROUPS:
        print(f"group {g:<30} {gb[g]:8.3f} {ga[g]:8.3f} {ga[g] - gb[g]:8.3f}")
    for u in sorted(set(ub) | set(ua), key=lambda u: -(ub.get(u, [0])[0])):
        b, a = ub.get(u, [0.0])[0], ua.get(u, [0.0])[0]
        print(f"unit {u:<31} {b:8.3f} {a:8.3f} {a - b:8.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("folder", nargs="?")
    parser.add_argument("--tsv")
    parser.add_argument("--compare", nargs=2, metavar=("BEFORE", "AFTER"))
    args = parser.parse_args()
    if args.compare:
        compare(*args.compare)
        return
    if not args.folder:
        parser.error("a run folder is needed")
    figures, by_group, by_unit = breakdown(args.folder)
    print_tables(figures, by_group, by_unit)
    if args.tsv:
        write_tsv(args.tsv, figures, by_group, by_unit)


if __name__ == "__main__":
    main()
