import os
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
SCRIPTS = PROJECT / "scripts"
CELLS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"


def flop(name, q, clock, scan_data, data="logic_in", reset="reset_buffered"):
    return (" sg13g2_sdfrbpq_1 \\%s  (.Q(%s),\n    .CLK(%s),\n    .RESET_B(%s),\n    .SCD(%s),\n    .D(%s),\n"
            "    .SCE(scan_en));\n" % (name, q, clock, reset, scan_data, data))


def cell(master, name, **pins):
    return " %s %s (%s);\n" % (master, name, ", ".join(".%s(%s)" % pin for pin in pins.items()))


# Chain 0 on clk, through a clock gate, a delay cell and an inverter pair.
# Chain 1 on cfg_clk, with a synchronizer's first stage inside it.
GOOD = {
    "tree": [cell("sg13g2_buf_8", "clkbuf_0_clk", A="clk", X="clk_leaf"),
             cell("sg13g2_slgcp_1", "gate", CLK="clk_leaf", GATE="logic_in", SCE="scan_en", GCLK="clk_gated"),
             cell("sg13g2_buf_8", "clkbuf_0_cfg_clk", A="cfg_clk", X="cfg_clk_leaf"),
             cell("sg13g2_buf_1", "reset_buffer", A="rst_n", X="reset_buffered"),
             cell("sg13g2_tiehi", "tie_first", L_HI="tie_high")],
    "chain0": [cell("sg13g2_buf_1", "input1", A="scan_in[0]", X="net1"),
               flop("u_core.first[0]$_DFF_PP0_", "\\u_core.first[0] ", "clk_leaf", "net1"),
               cell("sg13g2_inv_1", "inverter1", A="\\u_core.first[0] ", Y="net2"),
               cell("sg13g2_inv_1", "inverter2", A="net2", Y="net3"),
               flop("u_core.second$_DFF_PP0_", "\\u_core.second ", "clk_gated", "net3"),
               cell("sg13g2_dlygate4sd3_1", "hold1", A="\\u_core.second ", X="net4"),
               flop("u_core.third$_DFF_PP0_", "net5", "clk_leaf", "net4"),
               cell("sg13g2_buf_1", "output1", A="net5", X="scan_out[0]")],
    "chain1": [flop("u_sync.first_stage$_DFF_PN0_", "\\u_sync.first_stage ", "cfg_clk_leaf", "scan_in[1]",
                    data="tie_high", reset="rst_n"),
               flop("u_sync.second_stage$_DFF_PN0_", "scan_out[1]", "cfg_clk_leaf", "\\u_sync.first_stage ",
                    data="\\u_sync.first_stage ", reset="rst_n")],
}


def netlist(parts):
    body = "".join(line for part in parts.values() for line in part)
    return ("module blumenau_spec (clk, cfg_clk, rst_n, scan_en, logic_in, scan_in, scan_out);\n"
            " input clk;\n input cfg_clk;\n input rst_n;\n input scan_en;\n input logic_in;\n"
            " input [1:0] scan_in;\n output [1:0] scan_out;\n\n" + body + "endmodule\n")


def trace(tmp_path, parts):
    path = tmp_path / "netlist.v"
    path.write_text(netlist(parts))
    command = [sys.executable, str(SCRIPTS / "scan_chains.py"), str(path), "--models", str(CELLS),
               "--table", str(tmp_path / "chains.hex")]
    return subprocess.run(command, capture_output=True, text=True)


def test_cell_models_present():
    assert CELLS.is_file(), CELLS


def test_good_chains_give_their_lengths(tmp_path):
    result = trace(tmp_path, GOOD)
    assert result.returncode == 0, result.stdout + result.stderr
    words = (tmp_path / "chains.hex").read_text().split("\n", 1)[1].split()
    assert words == ["00000003", "0", "0", "00000002", "1", "0"]


def test_odd_inverters_invert_the_chain(tmp_path):
    parts = dict(GOOD, chain0=[line.replace(".SCD(net3)", ".SCD(net2)")
                               for line in GOOD["chain0"] if "inverter2" not in line])
    result = trace(tmp_path, parts)
    assert result.returncode == 0, result.stdout + result.stderr
    assert (tmp_path / "chains.hex").read_text().splitlines()[1] == "00000003 0 1"


def test_chain_that_misses_its_scan_output_fails(tmp_path):
    parts = dict(GOOD, chain0=GOOD["chain0"][:-1] + [cell("sg13g2_tielo", "tie_out", L_LO="scan_out[0]")])
    result = trace(tmp_path, parts)
    assert result.returncode == 1
    assert "FAIL chain 0 stops at u_core.third$_DFF_PP0_ and never reaches scan_out[0]" in result.stdout


def test_chain_that_mixes_clocks_fails(tmp_path):
    parts = dict(GOOD, chain1=[GOOD["chain1"][0].replace("cfg_clk_leaf", "clk_leaf"), GOOD["chain1"][1]])
    result = trace(tmp_path, parts)
    assert result.returncode == 1
    assert "FAIL chain 1 mixes clocks: cfg_clk (1 flops), clk (1 flops)" in result.stdout


def test_chain_that_ends_on_a_first_stage_fails(tmp_path):
    parts = dict(GOOD, chain1=[
        flop("u_sync.second_stage$_DFF_PN0_", "\\u_sync.second_stage ", "cfg_clk_leaf", "scan_in[1]",
             data="\\u_sync.first_stage ", reset="rst_n"),
        flop("u_sync.first_stage$_DFF_PN0_", "\\u_sync.first_stage ", "cfg_clk_leaf", "\\u_sync.second_stage ",
             data="tie_high", reset="rst_n"),
        cell("sg13g2_buf_1", "output2", A="\\u_sync.first_stage ", X="scan_out[1]")])
    result = trace(tmp_path, parts)
    assert result.returncode == 1
    assert "FAIL chain 1 ends on a synchronizer's first stage, u_sync.first_stage$_DFF_PN0_" in result.stdout


def test_register_outside_every_chain_fails(tmp_path):
    parts = dict(GOOD, loose=[flop("u_core.loose$_DFF_PP0_", "net9", "clk_leaf", "logic_in")])
    result = trace(tmp_path, parts)
    assert result.returncode == 1
    assert "FAIL 1 registers are in no chain, among them u_core.loose$_DFF_PP0_" in result.stdout


def test_cut_chain_moves_one_scan_input(tmp_path):
    good = tmp_path / "good.v"
    good.write_text(netlist(GOOD))
    cut = tmp_path / "cut.v"
    command = [sys.executable, str(SCRIPTS / "cut_chain.py"), str(good), "--models", str(CELLS),
               "--chain", "0", "--position", "2", "-o", str(cut)]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    before, after = good.read_text().splitlines(), cut.read_text().splitlines()
    changed = [(old, new) for old, new in zip(before, after) if old != new]
    assert len(before) == len(after)
    assert changed == [("    .SCD(net4),", "    .SCD(net3),")]

    command = [sys.executable, str(SCRIPTS / "scan_chains.py"), str(cut), "--models", str(CELLS),
               "--table", str(tmp_path / "cut.hex")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL chain 0 forks after u_core.first[0]$_DFF_PP0_ into u_core.second$_DFF_PP0_, u_core.third$_DFF_PP0_" \
        in result.stdout
