"""ir_drop.py must judge the sum of both levels' drops, and fail on what it cannot read."""

import json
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


def write_rail(folder, rail, drops_mv, floor_mv=0.0):
    """Voltage files of one rail: instance name to drop in mV, and a no-load error."""
    nominal = ir_drop.SUPPLY_V if rail == "VDD" else 0.0
    sign = -1.0 if rail == "VDD" else 1.0
    folder.mkdir(parents=True, exist_ok=True)
    loaded, idle = [HEADER], [HEADER]
    for index, (name, drop) in enumerate(drops_mv.items()):
        error = floor_mv if index == 0 else 0.0
        idle.append(f"{name},{rail},M1,{index + 1.0},{index + 1.0},{nominal + sign * error / 1e3:.6f}\n")
        loaded.append(f"{name},{rail},M1,{index + 1.0},{index + 1.0},{nominal + sign * (drop + error) / 1e3:.6f}\n")
    (folder / f"{rail}.csv").write_text("".join(loaded))
    (folder / f"{rail}.noload.csv").write_text("".join(idle))


def make_work(tmp_path, top_mv, quad_mv, floor_mv=0.0):
    work = tmp_path / "work"
    for rail in ir_drop.RAILS:
        top = {f"u_quad{index}": top_mv / 2 for index in range(4)}
        top["_1_"] = top_mv
        write_rail(work / "top", rail, top, floor_mv)
        write_rail(work / "quad", rail, {"_2_": quad_mv, "_3_": quad_mv / 3}, floor_mv)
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


def test_noload_error_is_subtracted(tmp_path):
    work = make_work(tmp_path, top_mv=10.0, quad_mv=5.0, floor_mv=70.0)
    figures, status = ir_drop.judge(work)
    assert status == 0
    assert abs(figures["VSS"]["top_mv"] - 10.0) < 0.01
    assert abs(figures["VSS"]["top_noload_error_mv"] - 70.0) < 0.01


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
