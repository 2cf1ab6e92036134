import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent

HEAD = """VERSION 5.8 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 20000 ) ;
SPECIALNETS 2 ;
"""

# Two rows. VDD's rail reaches a via 5 um from its east end, with a stripe
# that extends it; VSS's rail ends 45 um past its last via.
GOOD = HEAD + """    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10000 3780 ) ( 150000 3780 )
      NEW Metal1 440 + SHAPE STRIPE ( 150000 3780 ) ( 157000 3780 )
      NEW Metal1 0 + SHAPE STRIPE ( 20000 3780 ) via1_2_5000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 152000 3780 ) via1_2_5000_440_1_2_410_410
      NEW TopMetal1 5000 + SHAPE STRIPE ( 152000 0 ) ( 152000 20000 )
      NEW Metal3 200 + SHAPE DRCFILL ( 151640 3780 ) ( 152360 3780 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10000 11340 ) ( 150000 11340 )
      NEW Metal1 0 + SHAPE STRIPE ( 30000 11340 ) via1_2_5000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 105000 11340 ) via1_2_5000_440_1_2_410_410 ;
END SPECIALNETS
"""


def run(tmp_path, text, *options):
    path = tmp_path / "case.def"
    path.write_text(text)
    command = [sys.executable, str(PROJECT / "scripts" / "rail_ends.py"), str(path), *options]
    return subprocess.run(command, capture_output=True, text=True)


def test_distances_from_rail_ends(tmp_path):
    result = run(tmp_path, GOOD, "--min-um", "0")
    assert result.returncode == 0, result.stdout + result.stderr
    lines = {tuple(line.split()[:3]): line.split() for line in result.stdout.splitlines()[1:]}
    assert sorted(key for key in lines if key[1] != "worst") == [
        ("VDD", "east", "157.00"), ("VDD", "west", "10.00"), ("VSS", "east", "150.00"), ("VSS", "west", "10.00")]
    assert lines[("VDD", "east", "157.00")][-1] == "5.00"
    assert lines[("VDD", "west", "10.00")][-1] == "10.00"
    assert lines[("VSS", "east", "150.00")][-1] == "45.00"
    assert lines[("VSS", "west", "10.00")][-1] == "20.00"


def test_rail_without_via_fails(tmp_path):
    text = GOOD.replace("      NEW Metal1 0 + SHAPE STRIPE ( 30000 11340 )",
                        "      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 18900 ) ( 150000 18900 )\n"
                        "      NEW Metal1 0 + SHAPE STRIPE ( 30000 11340 )")
    assert text != GOOD
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert "VSS: rail at y 18.90 from x 10.00 to 150.00 has no via1" in result.stderr


def test_unread_line_fails(tmp_path):
    text = GOOD.replace("      NEW Metal3 200 + SHAPE DRCFILL",
                        "      NEW Bogus1 5000 + SHAPE STRIPE ( 1000 2000 ) ( 3000 2000 )\n      NEW Metal3 200 + SHAPE DRCFILL")
    assert text != GOOD
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert "unread special-net line" in result.stderr
