"""The stage gate of global placement must refuse a constraint that matches nothing."""

import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PLACED = ROOT / "build" / "flow" / "maia_quad" / "5_global_place.odb"


def run_gate(tmp_path, sdc):
    assert PLACED.exists(), "the partition must be globally placed first (make global-place-quad)"
    database = tmp_path / "5_global_place.odb"
    shutil.copy(PLACED, database)
    return subprocess.run(
        ["make", "--no-print-directory", "gate-quad", f"FUNC_SDC={sdc}", f"GATE_DB={database}"],
        cwd=ROOT, capture_output=True, text=True, timeout=900)


def test_gate_passes_on_the_placed_partition(tmp_path):
    result = run_gate(tmp_path, ROOT / "constraints" / "maia_quad_func.sdc")
    assert result.returncode == 0, result.stdout[-3000:]
    assert "GATE PASS 5 macros" in result.stdout


def test_constraint_that_matches_nothing_fails(tmp_path):
    sdc = tmp_path / "bad.sdc"
    sdc.write_text(f"source {ROOT}/constraints/maia_quad_func.sdc\n"
                   "set_input_delay 100 -clock clk [get_ports no_such_port]\n")
    result = run_gate(tmp_path, sdc)
    assert result.returncode != 0
    assert "GATE FAIL sdc: [WARNING STA-0366] port 'no_such_port' not found." in result.stdout
