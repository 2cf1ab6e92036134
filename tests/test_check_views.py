import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

PROJECT = Path(__file__).resolve().parent.parent
CASE = PROJECT / "tests" / "cases" / "views"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
CELL_LIBRARIES = {"slow": PLATFORM / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib",
                  "fast": PLATFORM / "lib" / "sg13g2_stdcell_fast_1p32V_m40C.lib"}


def views(folder, edits=()):
    """The hand-made views in a folder of their own, each edit a (file, old, new) replacement."""
    files = {"blumenau_spec.lef": CASE / "blumenau_spec.lef", "blumenau_spec.v": CASE / "blumenau_spec.v",
             "blumenau_spec_slow.lib": CASE / "blumenau_spec.lib", "blumenau_spec_fast.lib": CASE / "blumenau_spec.lib"}
    texts = {name: path.read_text() for name, path in files.items()}
    for name, old, new in edits:
        assert old in texts[name], old
        texts[name] = texts[name].replace(old, new, 1)
    for name, text in texts.items():
        (folder / name).write_text(text)
    return folder


def check(folder):
    command = [sys.executable, str(PROJECT / "scripts" / "check_views.py"), str(folder),
               "--tech-lef", str(PLATFORM / "lef" / "sg13g2_tech.lef"), str(PLATFORM / "lef" / "sg13g2_stdcell.lef")]
    for corner, path in CELL_LIBRARIES.items():
        command += ["--cell-lib", "%s=%s" % (corner, path)]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def test_good_views_pass(tmp_path):
    result = check(views(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines()[-1] == "VIEWS PASS"


FAULTS = {
    "netlist bus wider": (
        [("blumenau_spec.v", "input [1:0] adc_data;", "input [2:0] adc_data;")],
        "pins: adc_data differs: lef input [1:0], netlist input [2:0]"),
    "pin off its track": (
        [("blumenau_spec.lef", "RECT  1199.9 0 1200.1 0.72 ;", "RECT  1200.0 0 1200.2 0.72 ;")],
        "grid: s_axil_awvalid is off the Metal2 track grid at x = 1200.100 um"),
    "pin on the wrong edge": (
        [("blumenau_spec.lef", "RECT  1199.9 0 1200.1 0.72 ;", "RECT  0 300.02 0.72 300.22 ;")],
        "grid: s_axil_awvalid is not on the south edge"),
    "pin in the notch": (
        [("blumenau_spec.lef", "RECT  1030.94 720.56 1031.14 721.56 ;", "RECT  1500.14 1000 1500.34 1001 ;")],
        "grid: m_axis_tvalid lies in the notch"),
    "stream pin far from the inner corner": (
        [("blumenau_spec.lef", "RECT  1030.94 720.56 1031.14 721.56 ;", "RECT  1900.70 720.56 1900.90 721.56 ;")],
        "grid: m_axis_tvalid is not in the half of the notch's edge next to the inner corner"),
    "outline without its foot": (
        [("blumenau_spec.lef", "    LAYER OVERLAP ;\n      RECT 0.0 0.0 1010.88 1443.96 ;\n"
                               "      RECT 1010.88 0.0 2021.76 721.98 ;\n",
          "    LAYER OVERLAP ;\n      RECT 0.0 0.0 1010.88 1443.96 ;\n")],
        "outline: the OVERLAP shapes cover 1459670 um2 and do not give the L of 2189505 um2"),
    "obstruction in the notch": (
        [("blumenau_spec.lef", "    LAYER Metal2 ;\n      RECT 0.0 0.0 1010.88 1443.96 ;",
          "    LAYER Metal2 ;\n      RECT 0.0 0.0 2021.76 1443.96 ;")],
        "outline: an obstruction on Metal2 reaches into the notch"),
    "input setup over the budget": (
        [("blumenau_spec_slow.lib", 'values("0.3,0.4", "0.2,0.3");', 'values("4.3,4.4", "4.2,4.3");')],
        "timing: slow: m_axis_tready setup on clk exceeds 7.275 ns"),
    "hold above zero": (
        [("blumenau_spec_fast.lib", 'values("-0.4,-0.5", "-0.3,-0.4");', 'values("0.1,0.0", "0.2,0.1");')],
        "timing: fast: s_axil_awvalid hold on cfg_clk exceeds -0.050 ns"),
    "input hold under the views margin": (
        [("blumenau_spec_fast.lib", 'values("-0.3,-0.4", "-0.2,-0.3");', 'values("-0.2,-0.3", "-0.1,-0.2");')],
        "timing: fast: m_axis_tready hold on clk leaves 0.156 ns, less than the 0.200 ns that every input keeps"),
    "output too late": (
        [("blumenau_spec_slow.lib", 'values("2.5,2.9", "2.7,3.1");', 'values("4.5,4.9", "4.7,5.1");')],
        "timing: slow: m_axis_tvalid clock to output on clk exceeds 7.275 ns"),
    "input without arcs": (
        [("blumenau_spec_fast.lib", 'related_pin : "cfg_clk";\n        timing_type : setup_rising;',
          'related_pin : "cfg_clk";\n        timing_type : hold_rising;')],
        "timing: fast: s_axil_awvalid has no setup_rising arc"),
    "libraries on different clocks": (
        [("blumenau_spec_fast.lib", 'related_pin : "cfg_clk";\n        timing_type : setup_rising;',
          'related_pin : "clk";\n        timing_type : setup_rising;')],
        "libraries: s_axil_awvalid has arcs [('cfg_clk', 'setup_rising')] at slow, [('clk', 'setup_rising')] at fast"),
    "clock pin lost at one corner": (
        [("blumenau_spec_fast.lib", 'direction : input;\n      clock : true;\n      capacitance : 0.0041;',
          'direction : input;\n      capacitance : 0.0041;')],
        "libraries: cfg_clk is input clock at slow, input at fast"),
    "supply strap off its mirror": (
        [("blumenau_spec.lef", "RECT  53.38 7.34 58.38 1436.62 ;", "RECT  55.38 7.34 60.38 1436.62 ;")],
        "placement: VSS strap at x = 57.880 um, 5.00 um wide, mirrors onto no VDD strap"),
    "no mirrored placement": (
        [("blumenau_spec.lef", "SYMMETRY X Y ;", "SYMMETRY X ;")],
        "placement: SYMMETRY X does not allow the mirrored copy (MY)"),
    "strap the chip grid misses": (
        [("blumenau_spec.lef", "RECT  1963.38 7.34 1968.38 720.34 ;", "RECT  1963.38 20.0 1968.38 90.0 ;")],
        "placement: copy A (R0): VDD strap at x = 2013.88 um, y 57.80 to 127.80 um, meets no TopMetal2 strap"),
}


@pytest.mark.parametrize("fault", FAULTS)
def test_each_fault_fails(tmp_path, fault):
    edits, message = FAULTS[fault]
    result = check(views(tmp_path, edits))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL " + message in result.stdout, result.stdout
    assert result.stdout.splitlines()[-1] == "VIEWS FAIL"


def test_missing_view_fails(tmp_path):
    (views(tmp_path) / "blumenau_spec_fast.lib").unlink()
    result = check(tmp_path)
    assert result.returncode == 1
    assert "FAIL read:" in result.stdout
    assert result.stdout.splitlines()[-1] == "VIEWS FAIL"


def test_unreadable_liberty_fails(tmp_path):
    views(tmp_path, [("blumenau_spec_slow.lib", "delay_model : table_lookup;", "delay_model table_lookup;")])
    result = check(tmp_path)
    assert result.returncode == 1
    assert "FAIL read:" in result.stdout


def test_outline_from_a_named_section(tmp_path):
    # The block's views against a section whose table gives another box must fail on the outline.
    spec = tmp_path / "spec.rst"
    spec.write_text((PROJECT / "doc" / "spec.rst").read_text() + "\nOther outline\n-------------\n\n"
                    "Bounding box                    2,169.60 x 1,549.80 um\n"
                    "Notch                           1,084.80 x 774.90 um\n")
    (tmp_path / "views").mkdir()
    folder = views(tmp_path / "views")
    command = [sys.executable, str(PROJECT / "scripts" / "check_views.py"), str(folder),
               "--tech-lef", str(PLATFORM / "lef" / "sg13g2_tech.lef"), str(PLATFORM / "lef" / "sg13g2_stdcell.lef"),
               "--spec", str(spec)]
    for corner, path in CELL_LIBRARIES.items():
        command += ["--cell-lib", "%s=%s" % (corner, path)]
    plain = subprocess.run(command, capture_output=True, text=True, timeout=120)
    assert plain.returncode == 0, plain.stdout + plain.stderr
    named = subprocess.run(command + ["--spec-section", "Other outline"], capture_output=True, text=True, timeout=120)
    assert named.returncode == 1, named.stdout + named.stderr
    assert "FAIL outline: SIZE 2021.76 x 1443.96 um, the specification's box is 2169.60 x 1549.80 um" in named.stdout
    missing = subprocess.run(command + ["--spec-section", "No such section"], capture_output=True, text=True, timeout=120)
    assert missing.returncode != 0
    assert "no section No such section" in missing.stdout + missing.stderr
