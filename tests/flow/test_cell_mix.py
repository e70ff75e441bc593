"""The SLVT share and hold-buffer area check must fail over either limit."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "cell_mix.py"


def netlist(tmp_path, cells):
    lines = ["module maia_quad (a, y);", "  input a;", "  output y;"]
    for number, (master, name) in enumerate(cells):
        lines.append(f"  {master} {name} (.A(a), .Y(n{number}));")
    lines += ["  fakeram_256x128 u_ret ();", "  TAPCELL_ASAP7_75t_R tap0 ();", "endmodule"]
    path = tmp_path / "maia_quad.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def run(path):
    return subprocess.run([sys.executable, SCRIPT, "maia_quad", "--input", path],
                          capture_output=True, text=True, timeout=300)


def test_mixed_netlist_passes(tmp_path):
    cells = [("BUFx2_ASAP7_75t_R", f"u_buf{n}") for n in range(20)]
    cells += [("BUFx2_ASAP7_75t_SL", "u_fast0"), ("HB1xp67_ASAP7_75t_R", "hold1")]
    result = run(netlist(tmp_path, cells))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 taps, fillers and decaps, 1 macros" in result.stdout
    assert "an HB delay cell): HB1xp67_ASAP7_75t_R 1" in result.stdout


def test_mostly_slvt_fails(tmp_path):
    cells = [("BUFx2_ASAP7_75t_SL", f"u_fast{n}") for n in range(3)] + [("BUFx2_ASAP7_75t_R", "u_buf0")]
    result = run(netlist(tmp_path, cells))
    assert result.returncode != 0
    assert "SLVT share 75.00% (at most 32%): FAIL" in result.stdout


def test_hold_buffers_over_eight_percent_fail(tmp_path):
    cells = [("BUFx2_ASAP7_75t_R", f"u_buf{n}") for n in range(5)]
    cells += [("HB1xp67_ASAP7_75t_R", "hold1"), ("BUFx2_ASAP7_75t_R", "hold2")]
    result = run(netlist(tmp_path, cells))
    assert result.returncode != 0
    assert "hold-buffer area" in result.stdout and "(under 8%): FAIL" in result.stdout


def test_flow_delay_cells_count_as_hold_buffers(tmp_path):
    """hold_mend_<N>, hold_test_<N> and any HB cell count; the limit then fails."""
    cells = [("BUFx2_ASAP7_75t_R", f"u_buf{n}") for n in range(5)]
    cells += [("BUFx2_ASAP7_75t_R", "hold_mend_0"), ("BUFx2_ASAP7_75t_R", "hold_test_0"),
              ("HB1xp67_ASAP7_75t_R", "u_delay0")]
    result = run(netlist(tmp_path, cells))
    assert result.returncode != 0
    assert "BUFx2_ASAP7_75t_R 2, HB1xp67_ASAP7_75t_R 1" in result.stdout
    assert "(under 8%): FAIL" in result.stdout


def test_unknown_master_fails(tmp_path):
    result = run(netlist(tmp_path, [("BUFx2_ASAP7_75t_R", "u_buf0"), ("NOSUCHCELL_ASAP7_75t_R", "u_odd")]))
    assert result.returncode != 0
    assert "masters in no LEF: NOSUCHCELL_ASAP7_75t_R (1)" in result.stdout


def test_missing_input_fails(tmp_path):
    result = run(tmp_path / "absent.v")
    assert result.returncode != 0
    assert "does not exist" in result.stdout
