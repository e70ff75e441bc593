"""ir_drop.py must judge the sum of both levels' drops, and fail on what it cannot read."""

import json
import struct
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "ir_drop.py"
sys.path.insert(0, str(ROOT / "scripts"))

import gen_bumps  # noqa: E402
import ir_drop  # noqa: E402

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"


def write_rail(folder, rail, drops_mv, noload_mv=0.0):
    """Voltage files of one rail: instance name to drop in mV, and the first node's no-load offset."""
    nominal = ir_drop.SUPPLY_V if rail == "VDD" else 0.0
    sign = -1.0 if rail == "VDD" else 1.0
    folder.mkdir(parents=True, exist_ok=True)
    loaded, idle = [HEADER], [HEADER]
    for index, (name, drop) in enumerate(drops_mv.items()):
        offset = noload_mv if index == 0 else 0.0
        idle.append(f"{name},{rail},M1,{index + 1.0},{index + 1.0},{nominal + sign * offset / 1e3:.6f}\n")
        loaded.append(f"{name},{rail},M1,{index + 1.0},{index + 1.0},{nominal + sign * drop / 1e3:.6f}\n")
    (folder / f"{rail}.csv").write_text("".join(loaded))
    (folder / f"{rail}.noload.csv").write_text("".join(idle))


def make_work(tmp_path, top_mv, quad_mv, noload_mv=0.0):
    work = tmp_path / "work"
    for rail in ir_drop.RAILS:
        top = {f"u_quad{index}": top_mv / 2 for index in range(4)}
        top["_1_"] = top_mv
        write_rail(work / "top", rail, top, noload_mv)
        write_rail(work / "quad", rail, {"_2_": quad_mv, "_3_": quad_mv / 3})
    for level, size in (("top", "20 10"), ("quad", "10 10")):
        (work / level / "grid.log").write_text(f"DIE {size}\n")
    saved = {"inputs": {"top": "top.odb", "partition": "quad.odb"}, "powers": {}, "notes": [], "window": None}
    (work / "power.json").write_text(json.dumps(saved))
    return work


def run_judge(work):
    return subprocess.run([sys.executable, str(SCRIPT), "--workload", "shift", "--judge-only",
                           "--work", str(work), "--maps", str(work / "maps")],
                          capture_output=True, text=True, timeout=300)


def test_within_limit_passes(tmp_path):
    work = make_work(tmp_path, top_mv=10.0, quad_mv=5.0)
    result = run_judge(work)
    assert result.returncode == 0, result.stdout
    assert "PASS every rail within the limit" in result.stdout
    assert (work / "maps" / "maia_bisr_shift.png").read_bytes().startswith(b"\x89PNG")


def test_sum_over_limit_fails(tmp_path):
    # Each level alone is within 3% of 0.63 V (18.9 mV), their sum is not
    work = make_work(tmp_path, top_mv=12.0, quad_mv=8.0)
    result = run_judge(work)
    assert result.returncode == 1, result.stdout
    assert "FAIL a rail is over the limit" in result.stdout
    figures = json.loads((work / "figures.json").read_text())
    assert abs(figures["VDD"]["sum_mv"] - 20.0) < 0.01


def test_drop_is_taken_as_is(tmp_path):
    work = make_work(tmp_path, top_mv=10.0, quad_mv=5.0, noload_mv=0.05)
    figures, status = ir_drop.judge(work)
    assert status == 0
    assert abs(figures["VSS"]["top_mv"] - 10.0) < 0.01
    assert abs(figures["VSS"]["top_noload_mv"] - 0.05) < 0.001


def test_noload_offset_fails(tmp_path):
    # A grid without load has no drop, so 0.2 mV on the first node means a
    # hidden load or a rail piece that hangs on a near-open path
    work = make_work(tmp_path, top_mv=1.0, quad_mv=1.0, noload_mv=0.2)
    result = run_judge(work)
    assert result.returncode == 2, result.stdout
    assert "VDD not computed" in result.stdout and "VSS not computed" in result.stdout
    assert "no-load solution is off by 0.200 mV at u_quad0" in result.stdout
    assert "FAIL a rail could not be computed" in result.stdout


def test_noload_file_missing_fails(tmp_path):
    work = make_work(tmp_path, top_mv=1.0, quad_mv=1.0)
    (work / "quad" / "VDD.noload.csv").unlink()
    result = run_judge(work)
    assert result.returncode == 2, result.stdout
    assert "VDD not computed" in result.stdout


def test_scale_is_applied():
    rows = {"_1_": ("INVx1_ASAP7_75t_R", 1e-3), "u_macro": ("fakeram_256x128", 0.0)}
    power, summary = ir_drop.scaled_power(rows, "func", scale=1.0)
    assert power["_1_"] == pytest.approx(1e-3) and power["u_macro"] == pytest.approx(4e-3)
    power, summary = ir_drop.scaled_power(rows, "func")
    assert summary["scaled_w"] == pytest.approx(1.25 * 5e-3)


def test_map_has_scale_and_marks(tmp_path):
    drops = {("_1_", "VDD"): (2.0, 3.0, 0.012), ("FILLER_1", "VDD"): (2.1, 3.0, 0.013),
             ("_2_", "VDD"): (15.0, 8.0, 0.004)}
    assert [place[0] for place in ir_drop.worst_places(drops)] == ["_1_", "_2_"]
    path = tmp_path / "map.png"
    ir_drop.ir_map(path, "test", [("VDD", drops), ("VSS", {})], (20.0, 10.0), {}, stacked=True)
    data = path.read_bytes()
    width, height = struct.unpack(">II", data[16:24])
    assert data.startswith(b"\x89PNG") and width == 800 and height > 400
    assert ir_drop.scale_top(12.97) == (15.0, 2.5)


def test_missing_rail_fails(tmp_path):
    work = make_work(tmp_path, top_mv=1.0, quad_mv=1.0)
    (work / "top" / "VSS.csv").unlink()
    (work / "top" / "grid_error.txt").write_text("PSM-0069 Check connectivity failed on VSS.\n")
    result = run_judge(work)
    assert result.returncode == 2, result.stdout
    assert "VSS not computed" in result.stdout
    assert "PSM-0069" in result.stdout


def test_unreadable_voltage_fails(tmp_path):
    work = make_work(tmp_path, top_mv=1.0, quad_mv=1.0)
    with open(work / "quad" / "VDD.csv", "a") as handle:
        handle.write("_4_,VDD,M1,1.0,1.0,nan\n")
    result = run_judge(work)
    assert result.returncode == 2, result.stdout
    assert "cannot read the line" in result.stdout


def test_partition_pins_missing_fails(tmp_path):
    work = make_work(tmp_path, top_mv=1.0, quad_mv=1.0)
    write_rail(work / "top", "VDD", {"_1_": 1.0})
    result = run_judge(work)
    assert result.returncode == 2, result.stdout
    assert "no node for u_quad0" in result.stdout


def strap_listing(vdd_x, vss_x):
    lines = ["DIE 0.000 0.000 200.000 120.000"]
    for rail, columns, rows in (("VDD", vdd_x, (49.2, 99.2)), ("VSS", vss_x, (24.2, 74.2))):
        lines += [f"STRAP {rail} M9 {x - 0.8:.3f} 0.000 {x + 0.8:.3f} 120.000" for x in columns]
        lines += [f"STRAP {rail} M8 0.000 {y - 0.8:.3f} 200.000 {y + 0.8:.3f}" for y in rows]
    return "\n".join(lines) + "\n"


def test_bumps_follow_the_straps():
    die, straps = gen_bumps.parse_straps(strap_listing((49.2, 99.2, 149.2), (24.2, 74.2, 124.2)))
    grid = gen_bumps.bump_grid(die, straps, 50.0)
    assert grid["VDD"][0] == (49.2, 49.2) and len(grid["VDD"]) == 6
    assert grid["VSS"][0] == (24.2, 24.2)


def test_bumps_off_pitch_fail():
    die, straps = gen_bumps.parse_straps(strap_listing((49.2, 99.2, 159.2), (24.2, 74.2, 124.2)))
    with pytest.raises(gen_bumps.BumpError, match="not 50.0 um apart"):
        gen_bumps.bump_grid(die, straps, 50.0)


def test_bumps_not_interleaved_fail():
    die, straps = gen_bumps.parse_straps(strap_listing((49.2, 99.2, 149.2), (39.2, 89.2, 139.2)))
    with pytest.raises(gen_bumps.BumpError, match="not 25.0"):
        gen_bumps.bump_grid(die, straps, 50.0)


LIBERTY = """library (maia_quad) {
  capacitive_load_unit (1,fF);
  cell (maia_quad) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1187.9689;
      timing() {
        timing_type : min_clock_tree_path;
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 2.5000;
    }
  }
}
"""


def test_partition_view_takes_the_clock_load(tmp_path):
    source = tmp_path / "maia_quad_slow.lib"
    source.write_text(LIBERTY)
    assert ir_drop.clock_pins(LIBERTY) == ["clk"]
    text = ir_drop.partition_view(source, {"clk": 3.2787e-15}, tmp_path / "ir.lib").read_text()
    assert "capacitance : 3.2787;" in text and "1187.9689" not in text
    assert "capacitance : 2.5000;" in text


def test_partition_view_without_load_fails(tmp_path):
    source = tmp_path / "maia_quad_slow.lib"
    source.write_text(LIBERTY)
    with pytest.raises(ir_drop.IRError, match="no load figure for the partition's clock port clk"):
        ir_drop.partition_view(source, {}, tmp_path / "ir.lib")
    source.write_text(LIBERTY.replace("(1,fF)", "(1,pF)"))
    with pytest.raises(ir_drop.IRError, match="not in fF"):
        ir_drop.partition_view(source, {"clk": 3e-15}, tmp_path / "ir.lib")


VCD = """$timescale 1ps $end
$scope module ir $end
$var wire 1 ! clk $end
$var wire 4 " cfg [3:0] $end
$var wire 1 # u_core.state $end
$upscope $end
$enddefinitions $end
#0
0!
b0 "
0#
#500
1!
b101 "
1#
#1000
0!
#2000
1!
"""


def test_port_changes_replay_the_inputs(tmp_path):
    vcd = tmp_path / "quad0.vcd"
    vcd.write_text(VCD)
    ports = {"clk": ("input", 1), "cfg": ("input", 4), "done": ("output", 1)}
    changes = ir_drop.port_changes(vcd, ports, 1500)
    assert changes == [(0, "clk", "0"), (0, "cfg", "0000"), (500, "clk", "1"), (500, "cfg", "0101"),
                       (1000, "clk", "0")]
    bench = ir_drop.gate_bench(ports, changes, 500, 1500, tmp_path / "gate.vcd")
    assert "    #500;\n    clk = 1'b1;\n    cfg = 4'b0101;" in bench
    assert "maia_quad dut (.clk(clk), .cfg(cfg), .done(done));" in bench


def test_port_changes_missing_input_fails(tmp_path):
    vcd = tmp_path / "quad0.vcd"
    vcd.write_text(VCD)
    with pytest.raises(ir_drop.IRError, match="no values for the inputs rst_n"):
        ir_drop.port_changes(vcd, {"clk": ("input", 1), "rst_n": ("input", 1)}, 1500)


def test_gate_run_must_match_the_outputs():
    ports = {"done": ("output", 1), "data": ("output", 2), "scan_out": ("output", 1)}
    reference = {"done": 0.5, "data[0]": 0.1, "data[1]": 0.0, "scan_out": 0.0}
    ir_drop.compare_outputs("quad0", ports, dict(reference, scan_out=0.3), reference, 100.0)
    with pytest.raises(ir_drop.IRError, match="departs from the RTL run at the output data\\[1\\]"):
        ir_drop.compare_outputs("quad0", ports, dict(reference, **{"data[1]": 0.02}), reference, 100.0)
