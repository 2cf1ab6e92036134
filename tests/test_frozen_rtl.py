import json
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
FROZEN_COMMIT = "73fecf8"
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:#\s*\(|u_\w+\s*\()", re.MULTILINE)


def generate(commit, folder):
    return subprocess.run([sys.executable, str(PROJECT / "scripts" / "frozen_rtl.py"), commit, str(folder)],
                          cwd=PROJECT, capture_output=True, text=True, timeout=60)


def git_show(path):
    return subprocess.run(["git", "show", f"{FROZEN_COMMIT}:{path}"], cwd=PROJECT, capture_output=True,
                          text=True, check=True).stdout


def test_modules_renamed_and_kit_cells_kept(tmp_path):
    result = generate(FROZEN_COMMIT, tmp_path)
    assert result.returncode == 0, result.stderr
    design = json.loads(git_show("design.json"))
    listed = (tmp_path / "files.f").read_text().split()
    assert [Path(path).name for path in listed] == ["frozen_" + Path(path).name for path in design["files"]]

    types = set()
    declared = []
    for path in design["files"]:
        text = (tmp_path / ("frozen_" + Path(path).name)).read_text()
        assert text.replace("frozen_", "") == git_show(path)
        declared += re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE)
        types.update(INSTANCE.findall(text))
    assert all(name.startswith("frozen_") for name in declared)
    assert "frozen_" + design["top"] in declared
    kit = {name for name in types if not name.startswith("frozen_")}
    assert kit == {"sg13g2_slgcp_1", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"}


def test_unknown_commit_fails(tmp_path):
    result = generate("0000000", tmp_path / "frozen")
    assert result.returncode != 0
    assert "git show 0000000:design.json failed" in result.stderr
    assert not (tmp_path / "frozen").exists()
