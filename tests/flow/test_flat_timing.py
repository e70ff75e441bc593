"""Flat timing must pass a small clean design and fail on a negative slack, a missing module or a net
without parasitics."""

import importlib.util
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "flat_timing.py"

spec = importlib.util.spec_from_file_location("flat_timing", SCRIPT)
flat_timing = importlib.util.module_from_spec(spec)
spec.loader.exec_module(flat_timing)

QUAD = """module {name} (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  DFFHQNx1_ASAP7_75t_R r_q (.CLK(clk), .D(d), .QN(n1));
  BUFx2_ASAP7_75t_R u_out (.A(n1), .Y(q));
endmodule
"""

TOP = """module maia_bisr (clk, fv_in, fuse_out);
  input clk;
  input fv_in;
  output fuse_out;
  wire a0, b0, b1, b2, b3;
  DFFHQNx1_ASAP7_75t_R r_in (.CLK(clk), .D(fv_in), .QN(a0));
  maia_quad u_quad0 (.clk(clk), .d(a0), .q(b0));
  maia_quad u_quad1 (.clk(clk), .d(b0), .q(b1));
  maia_quad u_quad2 (.clk(clk), .d(b1), .q(b2));
  maia_quad u_quad3 (.clk(clk), .d(b2), .q(b3));
  DFFHQNx1_ASAP7_75t_R r_out (.CLK(clk), .D(b3), .QN(fuse_out));
endmodule
"""

SPEF_HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "maia_quad"
*DATE "0"
*VENDOR "0"
*PROGRAM "0"
*VERSION "0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clk I
d I
q O
"""

# Net, connections, driver node, load node
SPEF_NETS = [("clk", "*P clk I\n*I r_q:CLK I", "clk", "r_q:CLK"),
             ("d", "*P d I\n*I r_q:D I", "d", "r_q:D"),
             ("n1", "*I r_q:QN O\n*I u_out:A I", "r_q:QN", "u_out:A"),
             ("q", "*I u_out:Y O\n*P q O", "u_out:Y", "q")]

SDC = """create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -max 100 -clock clk [get_ports fv_in]
set_input_delay -min 50 -clock clk [get_ports fv_in]
set_output_delay 0 -clock clk [get_ports fuse_out]
"""


def spef(left_out=None):
    text = SPEF_HEADER
    for net, connections, driver, load in SPEF_NETS:
        if net == left_out:
            continue
        text += (f"\n*D_NET {net} 0.002\n*CONN\n{connections}\n*CAP\n1 {net}:1 0.002\n"
                 f"*RES\n1 {driver} {net}:1 10\n2 {net}:1 {load} 10\n*END\n")
    return text


def design(tmp_path, quad_module="maia_quad", left_out=None):
    (tmp_path / "quad.v").write_text(QUAD.format(name=quad_module))
    (tmp_path / "top.v").write_text(TOP)
    (tmp_path / "quad.spef").write_text(spef(left_out))
    (tmp_path / "func.sdc").write_text(SDC)


def run(tmp_path, *corners):
    return subprocess.run(
        [sys.executable, SCRIPT, "--top-netlist", tmp_path / "top.v", "--quad-netlist", tmp_path / "quad.v",
         "--top-spef", "none", "--quad-spef", str(tmp_path / "quad.spef"), "--sdc", str(tmp_path / "{mode}.sdc"),
         "--modes", "func", "--corners", *corners, "--out", tmp_path / "out"],
        capture_output=True, text=True, timeout=900)


def test_clean_design_passes(tmp_path):
    design(tmp_path)
    result = run(tmp_path, "SS", "FF")
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.rstrip().endswith("FLAT TIMING PASS")
    assert "u_quad0/r_q/QN -> u_quad1/r_q/D" in result.stdout


def test_missing_module_fails(tmp_path):
    design(tmp_path, quad_module="maia_quad_spare")
    result = run(tmp_path, "SS")
    assert result.returncode != 0
    assert "FAIL unlinked instance u_quad0 (maia_quad)" in result.stdout
    assert "partitions linked: none" in result.stdout


def test_unannotated_net_fails(tmp_path):
    design(tmp_path, left_out="n1")
    result = run(tmp_path, "SS")
    assert result.returncode != 0
    assert "FAIL unannotated net at driver u_quad0/r_q/QN" in result.stdout


def results(tmp_path, setup_wns):
    folder = tmp_path / "func_SS"
    folder.mkdir()
    rows = [f"partition\t{name}" for name in flat_timing.INSTANCES]
    rows += ["cells\t7", "unannotated_drivers\t0", "partial_drivers\t0", "unclocked_pins\t0",
             f"setup_wns\t{setup_wns}", "setup_tns\t0", "hold_wns\t12.0", "hold_tns\t0",
             "setup_crossings\t1", f"setup_crossing\t{setup_wns}\tu_quad0/r_q/QN\tu_quad1/r_q/D",
             "hold_crossings\t1", "hold_crossing\t12.0\tu_quad0/r_q/QN\tu_quad1/r_q/D", "done"]
    (folder / "results.tsv").write_text("\n".join(rows) + "\n")
    return folder


def test_judge_passes_positive_slack(tmp_path):
    problems, figures = flat_timing.judge(results(tmp_path, 35.0))
    assert problems == []
    assert figures["setup_wns"] == 35.0


def test_judge_fails_negative_slack(tmp_path):
    problems, _ = flat_timing.judge(results(tmp_path, -4.2))
    assert "setup worst slack -4.2 ps, TNS 0.0 ps" in problems


def test_judge_fails_unfinished_session(tmp_path):
    folder = results(tmp_path, 35.0)
    text = (folder / "results.tsv").read_text().replace("done\n", "")
    (folder / "results.tsv").write_text(text)
    problems, _ = flat_timing.judge(folder)
    assert "the session stopped before its last report" in problems
