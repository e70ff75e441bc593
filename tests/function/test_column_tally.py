"""The column tally bench must pass the RTL and fail it with must_rows[3] stuck at 0 in the rows_left sign."""

import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tb" / "maia_quad_column_tally_tb.sv"
TALLY = ROOT / "rtl" / "maia_quad_column_tally.sv"
CLOCK_GATE = ROOT / "rtl" / "maia_clock_gate.sv"

sys.path.insert(0, str(ROOT / "scripts"))
from scan_sim import cell_models  # noqa: E402

ROWS_OVER = "(must_rows > {5'd0, spare_rows})"
ROWS_OVER_BIT3_LOW = "({must_rows[8:4], 1'b0, must_rows[2:0]} > {5'd0, spare_rows})"


def run_bench(tmp_path, tally):
    for tool in ("iverilog", "vvp"):
        assert shutil.which(tool), f"{tool} is not installed"
    cells = tmp_path / "cells.v"
    cells.write_text(cell_models({"ICGx2_ASAP7_75t_R"}, set()))
    image = tmp_path / "tally.vvp"
    build = subprocess.run(
        ["iverilog", "-g2012", "-s", "maia_quad_column_tally_tb", "-o", str(image),
         str(BENCH), str(tally), str(CLOCK_GATE), str(cells)],
        capture_output=True, text=True, timeout=120)
    assert build.returncode == 0, build.stdout + build.stderr
    return subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=120, cwd=tmp_path)


def test_rtl_passes(tmp_path):
    result = run_bench(tmp_path, TALLY)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS maia_quad_column_tally_tb" in result.stdout
    assert "FAIL" not in result.stdout


def test_mutant_26_fails(tmp_path):
    text = TALLY.read_text()
    assert text.count(ROWS_OVER) == 1
    mutant = tmp_path / TALLY.name
    mutant.write_text(text.replace(ROWS_OVER, ROWS_OVER_BIT3_LOW))

    result = run_bench(tmp_path, mutant)
    assert result.returncode != 0, result.stdout
    assert "PASS" not in result.stdout
    assert "FAIL case" in result.stdout
