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
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2500 -356500 ) ( 2500 356500 )
        + FIXED ( 45880 721980 ) N ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 550620 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1010400 360 ) N ;
END PINS
END DESIGN
"""


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)


def test_frame_round_trip_and_planted_faults(tmp_path):
    release = tmp_path / "release.def"
    release.write_text(DEF)
    frame = tmp_path / "frame.txt"
    assert run("write", release, frame).returncode == 0
    assert "pin adc_data[0] Metal3 0.000 550.520 0.720 550.720" in frame.read_text()
    for reference in (release, frame):
        result = run("compare", reference, release)
        assert result.returncode == 0 and "FRAME PASS" in result.stdout, result.stdout + result.stderr

    faulty = tmp_path / "faulty.def"
    subprocess.run(["sed", "-f", str(CASES / "frame_fault.sed"), str(release)], stdout=faulty.open("w"), check=True)
    for reference in (release, frame):
        result = run("compare", reference, faulty)
        assert result.returncode == 1, result.stdout
        assert "FAIL macro u_window[2].u_buffer.u_sram" in result.stdout
        assert "FAIL pin adc_data[0]" in result.stdout
