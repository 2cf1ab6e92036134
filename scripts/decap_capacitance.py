#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = {"slow": ("mos_ss", 125, 1.08), "typical": ("mos_tt", 25, 1.20), "fast": ("mos_ff", -40, 1.32)}
CELLS = ("sg13g2_decap_4", "sg13g2_decap_8")
FREQUENCY = 1e6

DECK = """decap capacitance, {corner}
.lib cornerMOSlv.lib {models}
.include sg13g2_stdcell.spice
.temp {temperature}
{sources}
.control
op
{leakage}
ac dec 1 {frequency} {frequency}
{capacitance}
.endc
.end
"""


def deck(corner):
    models, temperature, volts = CORNERS[corner]
    sources = []
    leakage = []
    capacitance = []
    for index, cell in enumerate(CELLS):
        sources.append("Vsupply{0} supply{0} 0 dc {1} ac 1".format(index, volts))
        sources.append("Xcell{0} supply{0} 0 {1}".format(index, cell))
        leakage.append("print -i(Vsupply{0})".format(index))
        capacitance.append("print -imag(i(Vsupply{0}))/(2*pi*{1})".format(index, FREQUENCY))
    return DECK.format(corner=corner, models=models, temperature=temperature, sources="\n".join(sources),
                       leakage="\n".join(leakage), frequency=FREQUENCY, capacitance="\n".join(capacitance))


def values(text):
    found = re.findall(r"^\S+\s*=\s*([-+0-9.eE]+)\s*$", text, re.MULTILINE)
    if len(found) != 2 * len(CELLS):
        raise ValueError("expected %d values from the simulator, read %d" % (2 * len(CELLS), len(found)))
    numbers = [float(value) for value in found]
    return numbers[:len(CELLS)], numbers[len(CELLS):]


def main():
    parser = argparse.ArgumentParser(description="Capacitance and leakage of the decap cells, by circuit simulation.")
    parser.add_argument("folder", help="run folder")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    kit = Path(args.pdk_root) / "ihp-sg13g2"
    shutil.copy(kit / "libs.tech" / "ngspice" / ".spiceinit", folder / ".spiceinit")
    environment = dict(os.environ, PDK_ROOT=args.pdk_root, PDK="ihp-sg13g2")

    print("%-8s %-16s %14s %14s" % ("corner", "cell", "capacitance fF", "leakage nA"))
    for corner in CORNERS:
        path = folder / ("decap_%s.sp" % corner)
        path.write_text(deck(corner))
        result = subprocess.run(["ngspice", "-b", path.name], cwd=folder, env=environment,
                                capture_output=True, text=True, timeout=300)
        (folder / ("decap_%s.log" % corner)).write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            print("FAIL %s: the simulator exited with %d" % (corner, result.returncode))
            return 1
        try:
            leakage, capacitance = values(result.stdout)
        except ValueError as error:
            print("FAIL %s: %s" % (corner, error))
            return 1
        for cell, farads, amperes in zip(CELLS, capacitance, leakage):
            if farads <= 0:
                print("FAIL %s: %s has no capacitance" % (corner, cell))
                return 1
            print("%-8s %-16s %14.2f %14.3f" % (corner, cell, farads * 1e15, amperes * 1e9))
    return 0


if __name__ == "__main__":
    sys.exit(main())
