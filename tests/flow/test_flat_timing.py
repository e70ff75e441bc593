"""Flat timing must pass a small clean design and fail on a negative slack, a missing module or a loaded
net without parasitics."""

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
*DESIGN "{design}"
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
"""

# Net, driver node, load nodes
QUAD_NETS = [("clk", "clk", ["r_q:CLK"]),
             ("d", "d", ["r_q:D"]),
             ("n1", "r_q:QN", ["u_out:A"]),
             ("q", "u_out:Y", ["q"])]

SDC = """create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -max 100 -clock clk [get_ports fv_in]
set_input_delay -min 50 -clock clk [get_ports fv_in]
set_output_delay 0 -clock clk [get_ports fuse_out]
"""


def spef(design, nets, left_out=()):
    """A star of 10 ohm resistors from the driver to every load."""
    text = SPEF_HEADER.format(design=design)
    for net, driver, loads in nets:
        if net in left_out:
            continue
        ends = [(driver, "O" if ":" in driver else "I")] + [(load, "O" if ":" not in load else "I") for load in loads]
        connections = "\n".join(f"{'*I' if ':' in name else '*P'} {name} {direction}" for name, direction in ends)
        resistors = "\n".join(f"{number + 2} {net}:1 {load} 10" for number, load in enumerate(loads))
        text += (f"\n*D_NET {net} 0.002\n*CONN\n{connections}\n*CAP\n1 {net}:1 0.002\n"
                 f"*RES\n1 {driver} {net}:1 10\n{resistors}\n*END\n")
    return text


def design(tmp_path, quad_module="maia_quad", left_out=()):
    (tmp_path / "quad.v").write_text(QUAD.format(name=quad_module))
    (tmp_path / "top.v").write_text(TOP)
    (tmp_path / "quad.spef").write_text(spef("maia_quad", QUAD_NETS, left_out))
    (tmp_path / "func.sdc").write_text(SDC)


def run(tmp_path, *corners, top_spef="none"):
    return subprocess.run(
        [sys.executable, SCRIPT, "--top-netlist", tmp_path / "top.v", "--quad-netlist", tmp_path / "quad.v",
         "--top-spef", top_spef, "--quad-spef", str(tmp_path / "quad.spef"), "--sdc", str(tmp_path / "{mode}.sdc"),
         "--top-def", tmp_path / "top.def", "--quad-def", tmp_path / "quad.def",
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
    design(tmp_path, left_out=("n1",))
    result = run(tmp_path, "SS")
    assert result.returncode != 0
    assert "FAIL unannotated net at driver u_quad0/r_q/QN" in result.stdout


# Top whose fail-vector port lies on the pin of u_quad0, with an unread register port
TOP_ON_PIN = """module maia_bisr (clk, fv0_d, reg_spare, fuse_out);
  input clk;
  input fv0_d;
  input reg_spare;
  output fuse_out;
  wire b0, b1, b2, b3;
  maia_quad u_quad0 (.clk(clk), .d(fv0_d), .q(b0));
  maia_quad u_quad1 (.clk(clk), .d(b0), .q(b1));
  maia_quad u_quad2 (.clk(clk), .d(b1), .q(b2));
  maia_quad u_quad3 (.clk(clk), .d(b2), .q(b3));
  DFFHQNx1_ASAP7_75t_R r_out (.CLK(clk), .D(b3), .QN(fuse_out));
endmodule
"""

TOP_NETS = [("clk", "clk", ["u_quad0:clk", "u_quad1:clk", "u_quad2:clk", "u_quad3:clk", "r_out:CLK"]),
            ("b0", "u_quad0:q", ["u_quad1:d"]),
            ("b1", "u_quad1:q", ["u_quad2:d"]),
            ("b2", "u_quad2:q", ["u_quad3:d"]),
            ("b3", "u_quad3:q", ["r_out:D"]),
            ("fuse_out", "r_out:QN", ["fuse_out"])]

SDC_ON_PIN = """create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -max 100 -clock clk [get_ports {fv0_d reg_spare}]
set_input_delay -min 50 -clock clk [get_ports {fv0_d reg_spare}]
set_output_delay 0 -clock clk [get_ports fuse_out]
"""

DEF = """VERSION 5.8 ;
DESIGN {design} ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( {width} {height} ) ;
COMPONENTS 1 ;
{components}END COMPONENTS
PINS 1 ;
    - {pin} + NET {pin} + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( {x} 49958 ) N ;
END PINS
END DESIGN
"""


def design_on_pin(tmp_path, quad_pin_x=2000, top_left_out=()):
    """u_quad0 sits at (10, 30) um and is 20 um square, so its pin d at x = 2 um lies under fv0_d."""
    design(tmp_path)
    (tmp_path / "top.v").write_text(TOP_ON_PIN)
    (tmp_path / "func.sdc").write_text(SDC_ON_PIN)
    (tmp_path / "top.spef").write_text(spef("maia_bisr", TOP_NETS, top_left_out))
    (tmp_path / "top.def").write_text(DEF.format(
        design="maia_bisr", width=100000, height=50000, pin="fv0_d", x=12000,
        components="    - u_quad0 maia_quad + FIXED ( 10000 30000 ) N ;\n"))
    quad_def = DEF.format(design="maia_quad", width=20000, height=20000, pin="d", x=quad_pin_x, components="")
    (tmp_path / "quad.def").write_text(quad_def.replace("49958", "19958"))


def test_port_on_partition_pin_is_listed(tmp_path):
    design_on_pin(tmp_path)
    result = run(tmp_path, "SS", top_spef=str(tmp_path / "top.spef"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 nets with no wire, port on partition pin, such as fv0_d on u_quad0/d" in result.stdout
    assert "unannotated drivers with no load, such as reg_spare" in result.stdout
    notes = (tmp_path / "out" / "func_SS" / "annotation_notes.txt").read_text()
    assert "unloaded\treg_spare\tno load" in notes


def test_port_off_partition_pin_fails(tmp_path):
    design_on_pin(tmp_path, quad_pin_x=5000)
    result = run(tmp_path, "SS", top_spef=str(tmp_path / "top.spef"))
    assert result.returncode != 0
    assert "FAIL partly annotated net at driver fv0_d without u_quad0/r_q/D (fv0_d does not abut u_quad0/d)" \
        in result.stdout


def test_unannotated_top_net_fails(tmp_path):
    design_on_pin(tmp_path, top_left_out=("b3",))
    result = run(tmp_path, "SS", top_spef=str(tmp_path / "top.spef"))
    assert result.returncode != 0
    assert "at driver u_quad3/u_out/Y" in result.stdout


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


def test_judge_lists_unloaded_but_fails_partial_without_port_check(tmp_path):
    folder = results(tmp_path, 35.0)
    with open(folder / "results.tsv", "a") as rows:
        rows.write("unloaded\treg_wdata[12]\tno load\n")
        rows.write("partial\tfv0_bits[0]\tfv0_bits[0]\tfv0_bits[0] u_quad0/fv_bits[0]\tu_quad0/hold1/A\n")
    problems, figures = flat_timing.judge(folder)
    assert problems == ["partly annotated net at driver fv0_bits[0] without u_quad0/hold1/A (no port check)"]
    assert "1 unannotated drivers with no load, such as reg_wdata[12]" in figures["notes"]
