"""check_floorplan.py must refuse a setting that leaves the plan."""

import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_floorplan.py"


def run_check(tmp_path, partition_config):
    return subprocess.run(
        [sys.executable, str(CHECK), "--partition-config", str(partition_config),
         "--placed", str(tmp_path / "missing_placed.odb"),
         "--floorplan", str(tmp_path / "missing_floorplan.odb")],
        capture_output=True, text=True, timeout=900)


def bad_copy(tmp_path, name, value):
    source = (ROOT / "flow" / "maia_quad" / "config.mk").read_text()
    pattern = rf"^(export\s+{name}\s*=).*$"
    assert re.search(pattern, source, re.M), f"{name} not in the partition config"
    config = tmp_path / "config.mk"
    config.write_text(re.sub(pattern, rf"\g<1> {value}", source, flags=re.M))
    return config


def test_routing_layer_above_m6_fails(tmp_path):
    result = run_check(tmp_path, bad_copy(tmp_path, "MAX_ROUTING_LAYER", "M7"))
    assert result.returncode != 0
    assert "maia_quad routes on M2..M7, planned M2..M6" in result.stdout


def test_utilization_off_plan_fails(tmp_path):
    result = run_check(tmp_path, bad_copy(tmp_path, "CORE_UTILIZATION", "70"))
    assert result.returncode != 0
    assert "partition CORE_UTILIZATION = 70" in result.stdout


def test_missing_database_fails(tmp_path):
    config = tmp_path / "config.mk"
    shutil.copy(ROOT / "flow" / "maia_quad" / "config.mk", config)
    result = run_check(tmp_path, config)
    assert result.returncode != 0
    assert "cannot check: database" in result.stdout



def strip_errors(supply):
    sys.path.insert(0, str(ROOT / "scripts"))
    import check_floorplan
    partitions = [(f"u_quad{q}", "maia_quad", "R0", (30.0 + 130 * q, 55.0, 149.0 + 130 * q, 233.28))
                  for q in range(4)]
    facts = {"die": (0.0, 0.0, 570.0, 237.6), "macro": partitions,
             "pin": [("fv0_bits[19]", "SIGNAL", "M5", (57.66, 237.516, 57.684, 237.6))],
             "supply": [("VDD", "M7", (55.0, 0.54, 55.544, 237.06))] + supply}
    errors = []
    check_floorplan.check_strip(facts, errors)
    return errors


def test_clear_strip_passes():
    errors = strip_errors([("VDD", "M5", (57.60, 0.54, 57.72, 233.28)),
                           ("VSS", "M6", (55.2, 235.0, 55.3, 235.032))])
    assert errors == []


def test_strap_across_pin_fails():
    errors = strip_errors([("VDD", "M5", (57.60, 0.54, 57.72, 237.06))])
    assert any("reach into the north strip" in error for error in errors), errors
    assert any("fv0_bits[19] and VDD on M5" in error for error in errors), errors


def test_stack_pad_on_pin_track_fails():
    errors = strip_errors([("VSS", "M6", (57.62, 235.0, 57.72, 235.032))])
    assert any("meet a supply strap" in error for error in errors), errors
