#!/usr/bin/env python3
"""Copy of the sources with the ECO's patches applied, and its design file."""

import argparse
import json
import shutil
import subprocess
from pathlib import Path

COPIED = ["rtl", "tb", "tests", "model"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="folder for the patched copy, below the project's root")
    parser.add_argument("patches", nargs="+", type=Path, help="patches for patch -p1, applied in order")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="period of a clock in the design file, for a speed grade")
    parser.add_argument("--flow", nargs=2, metavar=("CONFIG", "SDC"),
                        help="flow settings and functional constraints in the design file, for a speed grade")
    arguments = parser.parse_args()

    root = Path.cwd()
    out = arguments.out
    if out.is_absolute():
        raise SystemExit(f"{out}: give the folder relative to the project's root")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in COPIED:
        shutil.copytree(root / folder, out / folder, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
    shutil.copy(root / "design.json", out / "design.json")

    for patch in arguments.patches:
        result = subprocess.run(["patch", "--batch", "--forward", "-p1", "-d", str(out), "-i", str(patch.resolve())],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            raise SystemExit(f"{patch}: does not apply\n{result.stderr}")
        rejects = list(out.rglob("*.rej")) + list(out.rglob("*.orig"))
        if rejects:
            raise SystemExit(f"{patch}: left {', '.join(str(path) for path in rejects)}")

    # DESIGN FILE
    # Sources and bench files point into the copy; the bench's data stay in
    # the project, since no patch changes them.
    prefix = out.as_posix()
    design = json.loads((out / "design.json").read_text())
    design["files"] = [f"{prefix}/{path}" for path in design["files"]]
    design["bench"]["files"] = [f"{prefix}/{path}" for path in design["bench"]["files"]]
    design["model"] = f"{prefix}/{design['model']}"
    for setting in arguments.clock:
        port, period = setting.split("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1:
            raise SystemExit(f"--clock {setting}: no clock {port} in the design file")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
    if arguments.flow:
        design["flow"] = {"config": arguments.flow[0], "sdc": [arguments.flow[1]]}
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"ECO sources: {len(arguments.patches)} patches applied in {prefix}")


if __name__ == "__main__":
    main()
