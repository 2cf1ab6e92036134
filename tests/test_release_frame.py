import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
SCRIPT = PROJECT / "scripts" / "release_frame.py"
CASES = PROJECT / "tests" / "cases"

DEF = """VERSION 5.8 ;
DESIGN blumenau_spec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2021760 1443960 ) ;
COMPONENTS 2 ;
    - u_window\\[2\\].u_buffer.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20100 687960 ) N ;
    - _1_ sg13g2_buf_1 + PLACED ( 5000 5000 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2500 -356500 ) ( 2500 356500 )
        + FIXED ( 45880 721980 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2500 -714845 ) ( 2500 714845 )
        + FIXED ( 55880 721775 ) N ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 550620 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1010400 360 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) ( * VDD! ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 20100 693090 ) ( 75000 693090 )
      NEW TopMetal1 5000 + SHAPE STRIPE ( 45880 7340 ) ( 45880 1436620 )
      NEW Metal5 0 + SHAPE STRIPE ( 45880 693090 ) via5_6_5000_2000_1_5_840_840
      NEW Metal3 200 + SHAPE DRCFILL ( 45520 7560 ) ( 46240 7560 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 4800 7560 ) ( 100800 7560 ) ;
    - VSS ( PIN VSS ) ( * VSS ) ( * VSS! ) + USE GROUND
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 20100 697090 ) ( 75000 697090 )
      NEW TopMetal1 5000 + SHAPE STRIPE ( 55880 6930 ) ( 55880 1436620 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 4800 3780 ) ( 100800 3780 ) ;
END SPECIALNETS
END DESIGN
"""


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)


def failures(result):
    return [line for line in result.stdout.splitlines() if line.startswith("FAIL")]


def release_and_frame(tmp_path):
    release = tmp_path / "release.def"
    release.write_text(DEF)
    frame = tmp_path / "frame.txt"
    assert run("write", release, frame).returncode == 0
    return release, frame


def layout(tmp_path, text):
    path = tmp_path / "layout.def"
    path.write_text(text)
    return path


def test_frame_round_trip_and_planted_faults(tmp_path):
    release = tmp_path / "release.def"
    release.write_text(DEF)
    frame = tmp_path / "frame.txt"
    assert run("write", release, frame).returncode == 0
    assert "pin adc_data[0] Metal3 0.000 550.520 0.720 550.720" in frame.read_text()
    for reference in (release, frame):
        result = run("compare", reference, release)
        assert result.returncode == 0 and "FRAME PASS" in result.stdout, result.stdout + result.stderr
    assert "4 straps (VDD, VSS), 2 supply pins" in run("compare", release, release).stdout
    assert "straps and supply pins not compared" in run("compare", frame, release).stdout

    faulty = tmp_path / "faulty.def"
    subprocess.run(["sed", "-f", str(CASES / "frame_fault.sed"), str(release)], stdout=faulty.open("w"), check=True)
    for reference in (release, frame):
        result = run("compare", reference, faulty)
        assert result.returncode == 1, result.stdout
        assert "FAIL macro u_window[2].u_buffer.u_sram" in result.stdout
        assert "FAIL pin adc_data[0]" in result.stdout


def test_moved_strap_fails_against_the_release_def(tmp_path):
    release, frame = release_and_frame(tmp_path)
    faulty = tmp_path / "faulty.def"
    subprocess.run(["sed", "-f", str(CASES / "strap_fault.sed"), str(release)], stdout=faulty.open("w"), check=True)
    assert faulty.read_text() != DEF

    result = run("compare", release, faulty)
    assert result.returncode == 1, result.stdout
    assert failures(result) == [
        "FAIL strap VDD TopMetal1 5000 ( 45880 7340 ) ( 45880 1436620 ) missing",
        "FAIL strap VDD TopMetal1 5000 ( 48160 7340 ) ( 48160 1436620 ) not in the release",
    ]

    # The frame file has no straps, so it cannot see the fault.
    result = run("compare", frame, faulty)
    assert result.returncode == 0
    assert "straps and supply pins not compared" in result.stdout


def test_rails_vias_and_fill_are_not_straps(tmp_path):
    release, _ = release_and_frame(tmp_path)
    text = (DEF.replace("FOLLOWPIN ( 4800 7560 ) ( 100800 7560 )", "FOLLOWPIN ( 4800 11340 ) ( 100800 11340 )")
            .replace("( 45880 693090 ) via5", "( 45880 703090 ) via5")
            .replace("DRCFILL ( 45520 7560 ) ( 46240 7560 )", "DRCFILL ( 45520 11340 ) ( 46240 11340 )")
            .replace("( 45880 7340 ) ( 45880 1436620 )", "( 45880 7340 ) ( * 1436620 )"))
    result = run("compare", release, layout(tmp_path, text))
    assert result.returncode == 0, result.stdout


def test_supply_pin_faults(tmp_path):
    release, _ = release_and_frame(tmp_path)
    moved = DEF.replace("+ FIXED ( 55880 721775 ) N", "+ FIXED ( 58160 721775 ) N")
    result = run("compare", release, layout(tmp_path, moved))
    assert result.returncode == 1
    assert failures(result) == [
        "FAIL supply pin VSS TopMetal1 ( 53380 6930 ) ( 58380 1436620 ) missing",
        "FAIL supply pin VSS TopMetal1 ( 55660 6930 ) ( 60660 1436620 ) not in the release",
    ]

    swapped = DEF.replace("+ USE GROUND\n      + PORT", "+ USE POWER\n      + PORT")
    result = run("compare", release, layout(tmp_path, swapped))
    assert failures(result) == ["FAIL supply pin VSS USE POWER, release GROUND"]

    gone = DEF.replace("PINS 4 ;", "PINS 3 ;").replace(
        "    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND\n      + PORT\n"
        "        + LAYER TopMetal1 ( -2500 -714845 ) ( 2500 714845 )\n        + FIXED ( 55880 721775 ) N ;\n", "")
    assert failures(run("compare", release, layout(tmp_path, gone))) == ["FAIL supply pin VSS missing"]


def test_supply_pin_compared_by_its_shapes_on_the_die(tmp_path):
    release, _ = release_and_frame(tmp_path)
    turned = DEF.replace("( -2500 -356500 ) ( 2500 356500 )\n        + FIXED ( 45880 721980 ) N",
                         "( -356500 -2500 ) ( 356500 2500 )\n        + FIXED ( 45880 721980 ) W")
    assert turned != DEF
    result = run("compare", release, layout(tmp_path, turned))
    assert result.returncode == 0, result.stdout


def test_many_strap_faults_are_counted(tmp_path):
    stripes = "".join(f"      NEW Metal5 2000 + SHAPE STRIPE ( 20100 {y} ) ( 75000 {y} )\n"
                      for y in range(707090, 807090, 10000))
    rail = "      NEW Metal1 440 + SHAPE FOLLOWPIN ( 4800 3780 )"
    grid = DEF.replace(rail, stripes + rail)
    release = tmp_path / "release.def"
    release.write_text(grid)

    shifted = grid.replace(stripes, stripes.replace(" ( 20100 ", " ( 20520 "))
    result = run("compare", release, layout(tmp_path, shifted))
    lines = failures(result)
    assert result.returncode == 1 and len(lines) == 9, result.stdout
    assert lines[0] == "FAIL strap VSS Metal5 2000 ( 20100 707090 ) ( 75000 707090 ) missing"
    assert lines[4] == "FAIL strap VSS Metal5 2000 ( 20520 707090 ) ( 75000 707090 ) not in the release"
    assert lines[-1] == "FAIL strap VSS: 10 missing and 10 not in the release in all"

    # A layout without the grid misses every strap.
    bare = grid[:grid.index("SPECIALNETS")] + "END DESIGN\n"
    lines = failures(run("compare", release, layout(tmp_path, bare)))
    assert lines[:2] == ["FAIL strap VDD Metal5 2000 ( 20100 693090 ) ( 75000 693090 ) missing",
                         "FAIL strap VDD TopMetal1 5000 ( 45880 7340 ) ( 45880 1436620 ) missing"]
    assert lines[-1] == "FAIL strap VSS: 12 missing and 0 not in the release in all"
