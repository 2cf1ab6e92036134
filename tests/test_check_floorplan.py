import os
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
CASES = PROJECT / "tests" / "cases"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAMS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
LEFS = [PLATFORM / "lef" / "sg13g2_stdcell.lef",
        SRAMS / "RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
        SRAMS / "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"]


def check(def_file):
    command = [sys.executable, str(PROJECT / "scripts" / "check_floorplan.py"), str(CASES / def_file),
               "--config", str(CASES / "floorplan.mk"), "--lef", *map(str, LEFS)]
    return subprocess.run(command, capture_output=True, text=True)


def test_good_floorplan_passes():
    result = check("floorplan_good.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "floorplan check passed" in result.stdout


def test_bad_floorplan_fails_on_each_fault():
    result = check("floorplan_bad.def")
    assert result.returncode == 1, result.stdout + result.stderr
    for fault in ["notch: u_chain[0].second is placed in it",
                  "keep-out: keepout_victim overlaps",
                  "pins: m_axis_tvalid is not on the notch's edges",
                  "macros: engine 1 is N, not FS",
                  "scan: chain 5 does not run",
                  "scan: chain 7 ends on a synchronizer's first stage",
                  "routing: VSS has a wire on TopMetal2"]:
        assert "FAIL " + fault in result.stdout, fault


def test_grade_bound_replaces_the_block_utilization(tmp_path):
    grade = tmp_path / "grade.mk"
    grade.write_text("export FLOORPLAN_UTILIZATION = 40\n")
    command = [sys.executable, str(PROJECT / "scripts" / "check_floorplan.py"), str(CASES / "floorplan_good.def"),
               "--config", str(CASES / "floorplan.mk"), "--config", str(grade), "--lef", *map(str, LEFS)]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL utilization:" in result.stdout and "off 40%" in result.stdout


def test_unequal_bands_fail(tmp_path):
    # Six hundred flops in the lower band only, about 7% of its free area
    flops = ["    - crowd_%d sg13g2_sdfrbpq_1 + PLACED ( %d %d ) N ;" % (i, 100000 + (i % 30) * 12000, 450000 + (i // 30) * 7560)
             for i in range(600)]
    text = (CASES / "floorplan_good.def").read_text()
    text = text.replace("COMPONENTS 24 ;", "COMPONENTS %d ;" % (24 + len(flops)))
    text = text.replace("END COMPONENTS", "\n".join(flops) + "\nEND COMPONENTS")
    crowded = tmp_path / "crowded.def"
    crowded.write_text(text)
    command = [sys.executable, str(PROJECT / "scripts" / "check_floorplan.py"), str(crowded),
               "--config", str(CASES / "floorplan.mk"), "--lef", *map(str, LEFS)]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL bands: upper band 0.0% full, lower band" in result.stdout
    assert [line for line in result.stdout.splitlines() if line.startswith("FAIL")] == \
        [line for line in result.stdout.splitlines() if line.startswith("FAIL bands")]


def test_second_wire_of_a_supply_net_stands_alone(tmp_path):
    # A Metal3 patch west of the notch, then a strap under it, in one net
    second_wire = ("      + ROUTED Metal3 200 + SHAPE STRIPE ( 900000 900000 ) ( 950000 900000 )\n"
                   "      + ROUTED TopMetal1 5000 + SHAPE STRIPE ( 1400000 7560 ) ( 1400000 678000 )\n")
    text = (CASES / "floorplan_good.def").read_text()
    strap = "      + ROUTED TopMetal1 5000 + SHAPE STRIPE ( 500000 7560 ) ( 500000 1364440 ) ;"
    assert strap in text
    clear = tmp_path / "clear.def"
    clear.write_text(text.replace(strap, strap[:-2] + "\n" + second_wire.rstrip("\n") + " ;"))
    command = [sys.executable, str(PROJECT / "scripts" / "check_floorplan.py"), str(clear),
               "--config", str(CASES / "floorplan.mk"), "--lef", *map(str, LEFS)]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr

    inside = tmp_path / "inside.def"
    inside.write_text(text.replace(strap, strap[:-2] + "\n" + second_wire
                                   + "      + ROUTED Metal3 200 + SHAPE STRIPE ( 1000000 1000000 ) ( 1100000 1000000 ) ;"))
    command[2] = str(inside)
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL notch: VDD is routed in it on Metal3" in result.stdout
