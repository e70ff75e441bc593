"""reset_check.py must pass the RTL of both levels and name a control output whose register lost its reset."""

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
RESET_CHECK = ROOT / "scripts" / "reset_check.py"
STITCHED = ROOT / "build" / "flow" / "maia_quad" / "7_stitch.v"

sys.path.insert(0, str(ROOT / "scripts"))
from reset_check import CheckError, judge, read_samples  # noqa: E402


def run_reset_check(tmp_path, design, *options):
    return subprocess.run(
        [sys.executable, str(RESET_CHECK), design, "--work", str(tmp_path / "work"), "--timeout", "300", *options],
        capture_output=True, text=True, timeout=900)


def without_reset(tmp_path, unit, line):
    """A copy of an RTL unit with one reset assignment taken out."""
    text = (ROOT / "rtl" / unit).read_text()
    assert text.count(line) == 1
    copy = tmp_path / unit
    copy.write_text(text.replace(line, ""))
    return copy


def test_partition_rtl_passes(tmp_path):
    result = run_reset_check(tmp_path, "maia_quad")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS 4 control outputs" in result.stdout
    for port in ("fv_ready", "sum_valid", "stat_state", "stat_sector"):
        assert f"\n{port} " in result.stdout


def test_partition_ready_without_reset_fails(tmp_path):
    copy = without_reset(tmp_path, "maia_quad_ingress.sv", "      ready_q <= 1'b0;\n")
    result = run_reset_check(tmp_path, "maia_quad", "--replace", str(copy))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL fv_ready is 'x' at the first edge after reset" in result.stdout
    assert "FAIL sum_valid" not in result.stdout


def test_partition_netlist_with_toggling_ready_fails(tmp_path):
    # The fv_ready flop takes D from its own QN, so it never leaves X
    assert STITCHED.exists(), "the partition must be stitched first (make stitch-quad)"
    text = STITCHED.read_text()
    start = text.index("\\u_ingress.fv_ready$")
    end = text.index(";", start)
    cell = text[start:end]
    inverted = re.search(r"\.QN\(([^()]*)\)", cell).group(1)
    netlist = tmp_path / "7_stitch.v"
    netlist.write_text(text[:start] + re.sub(r"\.D\([^()]*\)", f".D({inverted})", cell) + text[end:])
    result = run_reset_check(tmp_path, "maia_quad", "--netlist", str(netlist))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL fv_ready is 'x' at the first edge after reset, unknown in 401 of 401 clk samples" in result.stdout
    assert "FAIL sum_valid" not in result.stdout


def test_top_rtl_passes(tmp_path):
    result = run_reset_check(tmp_path, "maia_bisr")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS 7 control outputs" in result.stdout


def test_top_fuse_valid_without_reset_fails(tmp_path):
    copy = without_reset(tmp_path, "maia_fuse_tx.sv", "      fuse_valid_q <= 1'b0;\n")
    result = run_reset_check(tmp_path, "maia_bisr", "--replace", str(copy))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL fuse_valid is 'x' at the first edge after reset" in result.stdout
    assert "FAIL reg_ack" not in result.stdout


def test_short_or_garbled_log_fails(tmp_path):
    log = tmp_path / "sim.log"
    control = {"clk": ["fv_ready"]}
    good = "RELEASE rst_n 16.0 ns\nSAMPLE clk 0 fv_ready=0\nSAMPLE clk 1 fv_ready=0\nDONE\n"
    log.write_text(good)
    samples = read_samples(log, control, {"clk": 1})
    assert judge(samples, control)[1] == []

    for text, message in [
        (good.replace("DONE\n", ""), "did not finish"),
        (good.replace("SAMPLE clk 1 fv_ready=0\n", ""), "1 samples of clk, expected 2"),
        (good.replace("fv_ready=0\nD", "fv_ready=?\nD"), "cannot read"),
        (good.replace("RELEASE rst_n 16.0 ns\n", ""), "rst_n was never released"),
    ]:
        log.write_text(text)
        with pytest.raises(CheckError, match=message):
            read_samples(log, control, {"clk": 1})

    log.write_text(good.replace("fv_ready", "sum_valid"))
    with pytest.raises(CheckError, match="the bench prints no fv_ready"):
        judge(read_samples(log, control, {"clk": 1}), control)
