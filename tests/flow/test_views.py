"""views.py must list every view in its manifest, and fail a manifest, an abstract, a pin order or an IR folder that is wrong."""

import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "views.py"
sys.path.insert(0, str(ROOT / "scripts"))

import views  # noqa: E402

COMMIT = "0123456789abcdef0123456789abcdef01234567"


def views_folder(tmp_path):
    """A views folder with every expected file and its manifest."""
    folder = tmp_path / "views"
    manifest = views.Manifest(folder, "R00", COMMIT)
    for path in views.expected_views():
        target = folder / path
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(f"content of {path}\n")
        manifest.add(target)
    manifest.write()
    return folder


def test_good_manifest_passes(tmp_path):
    folder = views_folder(tmp_path)
    (folder / views.WORK).mkdir()
    (folder / views.WORK / "session.log").write_text("log\n")
    assert views.check_manifest(folder) == []


@pytest.mark.parametrize("damage, expected", [
    (lambda folder: (folder / "maia_bisr/maia_bisr.lef").write_text("edited\n"), "does not match its sha256"),
    (lambda folder: (folder / "maia_quad/maia_quad.gds").unlink(), "listed but does not exist"),
    (lambda folder: (folder / "maia_quad/extra.txt").write_text("x\n"), "not in the manifest"),
    (lambda folder: drop_line(folder, "ir/ir_summary.txt"), "ir/ir_summary.txt is not in the manifest"),
    (lambda folder: append(folder, "this line has three"), "cannot be read"),
    (lambda folder: append(folder, f"missing R00 {COMMIT} maia_quad/maia_quad.v"), "listed twice"),
    (lambda folder: replace(folder, "R00", "R01", 1), "2 runs or commits"),
])
def test_bad_manifest_fails(tmp_path, damage, expected):
    folder = views_folder(tmp_path)
    damage(folder)
    problems = views.check_manifest(folder)
    assert any(expected in problem for problem in problems), problems


def drop_line(folder, path):
    manifest = folder / views.MANIFEST
    lines = [line for line in manifest.read_text().splitlines() if not line.endswith(" " + path)]
    manifest.write_text("\n".join(lines) + "\n")


def append(folder, line):
    with open(folder / views.MANIFEST, "a") as handle:
        handle.write(line + "\n")


def replace(folder, old, new, count):
    manifest = folder / views.MANIFEST
    lines = manifest.read_text().splitlines()
    index = next(number for number, line in enumerate(lines) if not line.startswith("#"))
    lines[index] = lines[index].replace(old, new, count)
    manifest.write_text("\n".join(lines) + "\n")


def test_missing_view_with_reason_fails_the_check(tmp_path):
    folder = views_folder(tmp_path)
    (folder / "ir/maia_bisr_func.png").unlink()
    manifest = (folder / views.MANIFEST).read_text().splitlines()
    manifest = [line for line in manifest if not line.endswith("ir/maia_bisr_func.png")]
    manifest.append(f"missing R00 {COMMIT} ir/maia_bisr_func.png no IR map in build/ir")
    (folder / views.MANIFEST).write_text("\n".join(manifest) + "\n")
    assert views.check_manifest(folder) == ["ir/maia_bisr_func.png was not written"]


def test_check_command_fails_on_a_bad_folder(tmp_path):
    folder = views_folder(tmp_path)
    good = subprocess.run([sys.executable, str(SCRIPT), "--check", "--out", str(folder)],
                          capture_output=True, text=True)
    assert good.returncode == 0, good.stdout
    (folder / "maia_quad/maia_quad_fast.lib").write_text("edited\n")
    bad = subprocess.run([sys.executable, str(SCRIPT), "--check", "--out", str(folder)],
                         capture_output=True, text=True)
    assert bad.returncode == 1
    assert "FAIL maia_quad/maia_quad_fast.lib does not match its sha256" in bad.stdout


# Abstract

LEF = """VERSION 5.8 ;
MACRO maia_bisr
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10 0 10.024 0.084 ;
    END
  END clk
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  23.4 0.5 25 50 ;
      LAYER M8 ;
        RECT  0 23.94 0.04 25.54 ;
      LAYER M1 ;
        RECT  0 0.801 0.018 0.819 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  48.4 0.5 50 50 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 100 50 ;
    LAYER M8 ;
     RECT  0 0 100 50 ;
    LAYER M9 ;
     RECT  0 0 100 50 ;
  END
END maia_bisr
END LIBRARY
"""

STRAPS = [
    {"net": "VSS", "use": "GROUND", "layer": "M9", "box": (23.4, 0.5, 25.0, 50.0)},
    {"net": "VSS", "use": "GROUND", "layer": "M8", "box": (0.0, 23.94, 100.0, 25.54)},
    {"net": "VDD", "use": "POWER", "layer": "M9", "box": (48.4, 0.5, 50.0, 50.0)},
    {"net": "VDD", "use": "POWER", "layer": "M8", "box": (0.0, 48.94, 100.0, 50.54)},
    {"net": "VDD", "use": "POWER", "layer": "M1", "box": (0.0, 0.27, 100.0, 0.288)},
]

DIE = (0.0, 0.0, 100.0, 50.0)
PINS = [{"name": "clk", "direction": "INPUT", "use": "SIGNAL", "layer": "M5", "box": (10.0, 0.0, 10.024, 0.084)},
        {"name": "VDD", "direction": "INOUT", "use": "POWER", "layer": "M9", "box": (48.4, 0.5, 50.0, 50.0)},
        {"name": "VSS", "direction": "INOUT", "use": "GROUND", "layer": "M9", "box": (23.4, 0.5, 25.0, 50.0)}]


def test_supply_pins_become_whole_straps():
    text = views.supply_pins_from_straps(LEF, STRAPS)
    pins, obstructions, size = views.lef_macro(text, "maia_bisr")
    assert size == (100.0, 50.0)
    assert pins["VSS"] == {"M9": [(23.4, 0.5, 25.0, 50.0)], "M8": [(0.0, 23.94, 100.0, 25.54)]}
    assert pins["VDD"] == {"M9": [(48.4, 0.5, 50.0, 50.0)], "M8": [(0.0, 48.94, 100.0, 50.54)]}
    assert pins["clk"] == {"M5": [(10.0, 0.0, 10.024, 0.084)]}
    views.check_lef(text, "maia_bisr", DIE, PINS, {"M1", "M8", "M9"})


def test_supply_pin_without_strap_fails():
    with pytest.raises(views.ViewError, match="no M8 strap of VDD"):
        views.supply_pins_from_straps(LEF, [strap for strap in STRAPS if strap["layer"] != "M8" or strap["net"] != "VDD"])


def test_abstract_without_obstruction_or_pin_fails():
    text = views.supply_pins_from_straps(LEF, STRAPS)
    with pytest.raises(views.ViewError, match="no obstruction on M2"):
        views.check_lef(text, "maia_bisr", DIE, PINS, {"M1", "M2", "M8", "M9"})
    extra = PINS + [{"name": "rst_n", "direction": "INPUT", "use": "SIGNAL", "layer": "M5",
                     "box": (12.0, 0.0, 12.024, 0.084)}]
    with pytest.raises(views.ViewError, match="1 absent \\(rst_n\\)"):
        views.check_lef(text, "maia_bisr", DIE, extra, {"M1"})


# North pins

def quad_north_pins(names):
    return [{"name": name, "direction": "INPUT", "use": "SIGNAL", "layer": "M5",
             "box": (1.0 + index, 49.9, 1.024 + index, 50.0)} for index, name in enumerate(names)]


def frozen_quad_order():
    lines = (ROOT / "flow/pins/north_order.txt").read_text().splitlines()
    return [line.replace("fv0_", "fv_", 1) for line in lines if line.startswith("fv0_")]


def test_north_pins_in_the_frozen_order_pass(tmp_path):
    manifest = views.Manifest(tmp_path, "R00", COMMIT)
    views.north_pins("maia_quad", (0.0, 0.0, 200.0, 50.0), quad_north_pins(frozen_quad_order()), tmp_path, manifest)
    lines = (tmp_path / "maia_quad_north_pins.txt").read_text().splitlines()
    assert lines[3].split()[:2] == ["0", "fv_valid"]
    assert list(manifest.written) == ["maia_quad_north_pins.txt"]


def test_north_pins_out_of_order_fail(tmp_path):
    order = frozen_quad_order()
    order[5], order[6] = order[6], order[5]
    manifest = views.Manifest(tmp_path, "R00", COMMIT)
    with pytest.raises(views.ViewError, match="differ from the frozen order at position 5"):
        views.north_pins("maia_quad", (0.0, 0.0, 200.0, 50.0), quad_north_pins(order), tmp_path, manifest)


# Scan chains

def chain_netlist(lengths, gated_chain):
    """A partition-shaped netlist: chain k has lengths[k] flops, one chain behind a clock gate."""
    lines = ["module maia_quad (clk, scan_enable, scan_in, scan_out);", " input clk;", " input scan_enable;",
             " input [7:0] scan_in;", " output [7:0] scan_out;", " wire clk_buf;", " wire gated_clk;",
             " BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk), .Y(clk_buf));",
             " ICGx2_ASAP7_75t_R u_gate (.CLK(clk_buf), .ENA(scan_enable), .SE(scan_enable), .GCLK(gated_clk));"]
    for chain, length in enumerate(lengths):
        previous = f"scan_in[{chain}]"
        for position in range(length):
            name = f"c{chain}_q{position}"
            clock = "gated_clk" if chain == gated_chain else "clk_buf"
            lines.append(f" SDFHx1_ASAP7_75t_R {name} (.CLK({clock}), .D(scan_enable), .QN({name}_qn), "
                         f".SE(scan_enable), .SI({previous}));")
            previous = f"{name}_qn"
        lines.append(f" assign scan_out[{chain}] = {previous};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def chain_file(lengths):
    lines = ["# Scan chains", "chain length parity wire_um clock, first flop, last flop"]
    lines += [f"{chain} {length} {length % 2} 10 clk c{chain}_q0 c{chain}_q{length - 1}"
              for chain, length in enumerate(lengths)]
    return "\n".join(lines) + "\n"


def scan_pins():
    pins = []
    for index in range(8):
        for port, x in ((f"scan_in[{index}]", 1.0 + index), (f"scan_out[{index}]", 20.0 + index)):
            pins.append({"name": port, "direction": "INPUT", "use": "SIGNAL", "layer": "M5",
                         "box": (x, 0.0, x + 0.024, 0.084)})
    return pins


def test_scan_description_lists_each_chain(tmp_path):
    lengths = [2 + chain % 3 for chain in range(8)]
    (tmp_path / "maia_quad.v").write_text(chain_netlist(lengths, gated_chain=1))
    (tmp_path / "scan_chains.txt").write_text(chain_file(lengths))
    manifest = views.Manifest(tmp_path, "R00", COMMIT)
    views.scan_description("maia_quad", [tmp_path / "maia_quad.v"], [tmp_path / "scan_chains.txt"],
                           (0.0, 0.0, 50.0, 50.0), scan_pins(), tmp_path, manifest)
    text = (tmp_path / "maia_quad_scan_chains.txt").read_text()
    assert "    1  scan_in[1] south 2.01      scan_out[1] south 21.01          3      1  clk" in text
    assert "chain 4: scan_in[4] to scan_out[4], 3 flops on clk" in text
    assert "     3 c4_q2" in text


def test_scan_description_fails_on_a_short_chain(tmp_path):
    lengths = [2 + chain % 3 for chain in range(8)]
    (tmp_path / "maia_quad.v").write_text(chain_netlist(lengths, gated_chain=1))
    (tmp_path / "scan_chains.txt").write_text(chain_file(lengths[:3] + [5] + lengths[4:]))
    manifest = views.Manifest(tmp_path, "R00", COMMIT)
    with pytest.raises(views.ViewError, match="chain 3 traces 2 flops with parity 0, scan_chains.txt gives 5"):
        views.scan_description("maia_quad", [tmp_path / "maia_quad.v"], [tmp_path / "scan_chains.txt"],
                               (0.0, 0.0, 50.0, 50.0), scan_pins(), tmp_path, manifest)


# IR

def ir_run(folder, workloads):
    folder.mkdir(parents=True, exist_ok=True)
    for workload in workloads:
        (folder / workload).mkdir(exist_ok=True)
        figures = {rail: {"limit_pct": 3.0, "top_mv": 8.0, "quad_mv": 1.0, "sum_mv": 9.0, "sum_pct": 1.43,
                          "top_worst_at": "_1_ (1.0, 2.0) um", "quad_worst_at": "_2_ (3.0, 4.0) um"}
                   for rail in ("VDD", "VSS")}
        (folder / workload / "figures.json").write_text(json.dumps(figures))
        (folder / workload / "report.txt").write_text("PASS every rail within the limit\n")
        for level in ("maia_bisr", "maia_quad"):
            (folder / f"{level}_{workload}.png").write_bytes(b"\x89PNG")


def test_ir_maps_are_copied_with_a_table(tmp_path):
    database = tmp_path / "11_final.odb"
    database.write_text("db\n")
    os.utime(database, (1, 1))
    ir_run(tmp_path / "ir", views.WORKLOADS)
    out = tmp_path / "views"
    manifest = views.Manifest(out, "R00", COMMIT)
    views.ir_views([tmp_path / "ir_work", tmp_path / "ir"], out, manifest, [database])
    assert sorted(manifest.written) == sorted(path for path in views.expected_views() if path.startswith("ir/"))
    assert "func     VDD     8.00      1.00    9.00   1.43    3.0  within" in (out / "ir/ir_summary.txt").read_text()


def test_ir_maps_missing_or_stale_fail(tmp_path):
    database = tmp_path / "11_final.odb"
    database.write_text("db\n")
    ir_run(tmp_path / "ir", ["func"])
    os.utime(database, (1, 1))
    out = tmp_path / "views"
    with pytest.raises(views.ViewError, match="shift/figures.json"):
        views.ir_views([tmp_path / "ir"], out, views.Manifest(out, "R00", COMMIT), [database])
    ir_run(tmp_path / "ir", ["shift"])
    os.utime(database)
    for path in (tmp_path / "ir").rglob("*"):
        os.utime(path, (1, 1))
    with pytest.raises(views.ViewError, match="older than a final database"):
        views.ir_views([tmp_path / "ir"], out, views.Manifest(out, "R00", COMMIT), [database])
