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
