#!/usr/bin/env python3
"""SLVT share and hold-buffer area of each level, from its final database or netlist."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LEF_DIR = FLOW_HOME / "platforms" / "asap7" / "lef"
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef",
        "fakeram7_128x64.lef"]
PARTITIONS = {"maia_quad"}

SLVT_LIMIT_PCT = 32.0
HOLD_LIMIT_PCT = 8.0

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
# Hold repair names its buffers hold<N>; the flow's own passes name their
# delay cells hold_mend_<N> (global route) and hold_test_<N> (test modes).
# The HB delay cells are barred everywhere else, so any of them counts too.
HOLD_NAME = re.compile(r"^hold(_mend_|_test_)?\d+$")
HOLD_MASTER = re.compile(r"^HB\dxp67_ASAP7_75t_")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)")

DUMP_TCL = """read_db {database}
foreach inst [[ord::get_db_block] getInsts] {{
  puts "INST [$inst getName] [[$inst getMaster] getName]"
}}
"""


def read_lefs(paths):
    """{master: (class, area in um2)} of every MACRO in the files."""
    masters = {}
    for path in paths:
        name = kind = area = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, kind, area = words[1], None, None
            elif name and words[0] == "CLASS":
                kind = " ".join(words[1:])
            elif name and words[0] == "SIZE":
                area = float(words[1]) * float(words[3])
            elif name and words[0] == "END" and words[1:] == [name]:
                if kind is None or area is None:
                    raise ValueError(f"{path}: MACRO {name} has no CLASS or SIZE")
                masters[name] = (kind, area)
                name = None
    return masters


def netlist_instances(path, level):
    """(instance, master) pairs of the module named after the level."""
    found = False
    module = None
    pairs = []
    for line in Path(path).read_text().splitlines():
        start = MODULE.match(line)
        if start:
            module = start.group(1)
            found = found or module == level
            continue
        if module != level:
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            pairs.append((match.group(2).lstrip("\\"), match.group(1)))
    if not found:
        raise ValueError(f"{path} has no module {level}")
    return pairs


def database_instances(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(DUMP_TCL.format(database=path))
        script.flush()
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script.name],
                                capture_output=True, text=True, timeout=1200)
    if result.returncode != 0:
        raise ValueError(f"openroad could not read {path}: {result.stdout[-500:]}{result.stderr[-500:]}")
    pairs = []
    for line in result.stdout.splitlines():
        if line.startswith("INST "):
            words = line.split()
            pairs.append((words[1], words[2]))
    if not pairs:
        raise ValueError(f"openroad listed no instance in {path}")
    return pairs


def count(pairs, masters):
    """Figures of one level, and the masters that no LEF knows."""
    figures = Counter()
    vt = Counter()
    hold_masters = Counter()
    unknown = Counter()
    # Tie cells, clock buffers and clock gates count as cells. Decaps are
    # CORE SPACER in the kit, so they go out with the fillers.
    for inst, master in pairs:
        if master in PARTITIONS:
            figures["partitions"] += 1
            continue
        if master not in masters:
            unknown[master] += 1
            continue
        kind, area = masters[master]
        if kind == "BLOCK":
            figures["macros"] += 1
            continue
        if kind in ("CORE WELLTAP", "CORE SPACER"):
            figures["physical"] += 1
            continue
        suffix = VT_SUFFIX.search(master)
        if not suffix:
            unknown[master] += 1
            continue
        figures["cells"] += 1
        figures["area"] += area
        vt[VT_NAMES[suffix.group(1)]] += 1
        if HOLD_NAME.match(inst.split("/")[-1]) or HOLD_MASTER.match(master):
            figures["hold"] += 1
            figures["hold_area"] += area
            hold_masters[master] += 1
    return figures, vt, hold_masters, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", help="maia_quad, maia_bisr")
    parser.add_argument("--input", type=Path, help="database (.odb) or netlist (.v) of a single level; "
                        "default build/flow/LEVEL/11_final.odb")
    parser.add_argument("--lef", type=Path, action="append", help="LEF with the masters (repeatable); "
                        "default the platform's standard cells and macros")
    args = parser.parse_args()
    if args.input and len(args.levels) != 1:
        parser.error("--input takes a single level")

    masters = read_lefs(args.lef or [LEF_DIR / name for name in LEFS])
    failed = False
    for level in args.levels:
        path = args.input or ROOT / "build" / "flow" / level / "11_final.odb"
        try:
            if not path.is_file():
                raise ValueError(f"{path} does not exist")
            pairs = database_instances(path) if path.suffix == ".odb" else netlist_instances(path, level)
            figures, vt, hold_masters, unknown = count(pairs, masters)
            if unknown:
                raise ValueError("masters in no LEF: " + ", ".join(f"{name} ({n})" for name, n in unknown.items()))
            if not figures["cells"]:
                raise ValueError("no standard cell counted")
        except (ValueError, OSError, subprocess.TimeoutExpired) as error:
            print(f"{level}: FAIL {error}")
            failed = True
            continue

        slvt = 100.0 * vt["SLVT"] / figures["cells"]
        hold = 100.0 * figures["hold_area"] / figures["area"]
        print(f"{level} ({path})")
        print(f"  {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT %':>7} {'area um2':>10} "
              f"{'hold':>6} {'hold um2':>9} {'hold %':>7}")
        print(f"  {figures['cells']:>8} {vt['LVT']:>8} {vt['RVT']:>8} {vt['SLVT']:>8} {slvt:>7.2f} "
              f"{figures['area']:>10.1f} {figures['hold']:>6} {figures['hold_area']:>9.1f} {hold:>7.2f}")
        print(f"  left out: {figures['physical']} taps, fillers and decaps, {figures['macros']} macros, "
              f"{figures['partitions']} partitions")
        print("  counted: every cell of LEF class CORE, with tie cells, clock buffers and clock gates")
        if hold_masters:
            print("  hold buffers (named hold<N>, hold_mend_<N>, hold_test_<N>, or an HB delay cell): "
                  + ", ".join(f"{name} {n}" for name, n in sorted(hold_masters.items())))
        verdicts = [("SLVT share", slvt, slvt <= SLVT_LIMIT_PCT, f"at most {SLVT_LIMIT_PCT:.0f}%"),
                    ("hold-buffer area", hold, hold < HOLD_LIMIT_PCT, f"under {HOLD_LIMIT_PCT:.0f}%")]
        for name, value, passed, limit in verdicts:
            print(f"  {name} {value:.2f}% ({limit}): {'PASS' if passed else 'FAIL'}")
            failed = failed or not passed
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
