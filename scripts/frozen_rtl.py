#!/usr/bin/env python3
"""Frozen RTL from git, with every module of the design renamed."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

PREFIX = "frozen_"
KIT_CELLS = re.compile(r"(sg13g2_|RM_IHPSG13_)\w*")
DECLARATION = re.compile(r"^\s*(?:macro)?module\s+(?:(?:automatic|static)\s+)?(\w+)", re.MULTILINE)


def git_show(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"git show {commit}:{path} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("commit", help="commit of the RTL freeze")
    parser.add_argument("out", type=Path, help="folder for the renamed files")
    arguments = parser.parse_args()

    design = json.loads(git_show(arguments.commit, "design.json"))
    sources = {path: git_show(arguments.commit, path) for path in design["files"]}

    # MODULES OF THE DESIGN
    modules = set()
    for path, text in sources.items():
        for name in DECLARATION.findall(text):
            if KIT_CELLS.fullmatch(name):
                raise SystemExit(f"{path}: declares the kit's cell {name}")
            modules.add(name)
    if design["top"] not in modules:
        raise SystemExit(f"top {design['top']} is not declared at {arguments.commit}")

    # RENAMED COPY
    # Every whole-word use outside comments and strings is renamed, so
    # declarations, instances and end labels follow alike. Kit cells are never
    # declared here and keep their names.
    names = "|".join(sorted(modules, key=len, reverse=True))
    word = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\\n])*"|\b(' + names + r')\b', re.DOTALL)
    arguments.out.mkdir(parents=True, exist_ok=True)
    for stale in arguments.out.glob("*.sv"):
        stale.unlink()
    written = []
    for path, text in sources.items():
        renamed = word.sub(lambda match: PREFIX + match.group(1) if match.group(1) else match.group(0), text)
        for name in DECLARATION.findall(renamed):
            if not name.startswith(PREFIX):
                raise SystemExit(f"{path}: module {name} kept its name")
        target = arguments.out / (PREFIX + Path(path).name)
        if target in written:
            raise SystemExit(f"{path}: two files of the design share the name {target.name}")
        target.write_text(renamed)
        written.append(target)

    (arguments.out / "files.f").write_text("".join(f"{target.resolve()}\n" for target in written))
    print(f"frozen RTL of {arguments.commit}: {len(written)} files, {len(modules)} modules renamed, "
          f"top {PREFIX}{design['top']}")


if __name__ == "__main__":
    sys.exit(main())
