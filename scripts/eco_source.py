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
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"ECO sources: {len(arguments.patches)} patches applied in {prefix}")


if __name__ == "__main__":
    main()
