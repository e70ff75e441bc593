#!/usr/bin/env python3
"""Flat timing of maia_bisr with its four partitions in OpenSTA."""

import argparse
import math
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
TCL = ROOT / "flow" / "scripts" / "flat_timing.tcl"

MODES = ("func", "capture", "shift")
CORNERS = ("SS", "FF")
VIEWS = {"SS": "slow", "FF": "fast"}
INSTANCES = ("u_quad0", "u_quad1", "u_quad2", "u_quad3")
SESSION_LIMIT = 3600


def corner_path(template, corner):
    if template == "none":
        return None
    return ROOT / template.format(corner=corner, view=VIEWS[corner])


def run_session(args, mode, corner):
    folder = args.out / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    results = folder / "results.tsv"
    results.unlink(missing_ok=True)

    top_spef = corner_path(args.top_spef, corner)
    quad_spef = corner_path(args.quad_spef, corner)
    sdc = ROOT / args.sdc.format(mode=mode)
    inputs = [args.top_netlist, args.quad_netlist, quad_spef, sdc]
    if top_spef:
        inputs.append(top_spef)
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        return folder, [f"missing input {name}" for name in missing], 0.0

    env = dict(os.environ,
               MAIA_ROOT=str(ROOT),
               FLAT_MODE=mode,
               FLAT_CORNER=corner,
               FLAT_OUT=str(folder),
               FLAT_INSTANCES=" ".join(INSTANCES),
               FLAT_LIB_DIR=str(LIB_DIR),
               FLAT_TOP_NETLIST=str(args.top_netlist),
               FLAT_QUAD_NETLIST=str(args.quad_netlist),
               FLAT_TOP_SPEF=str(top_spef) if top_spef else "",
               FLAT_QUAD_SPEF=str(quad_spef),
               FLAT_SDC=str(sdc))
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(TCL)]
    start = time.monotonic()
    with open(folder / "sta.log", "w") as log:
        try:
            status = subprocess.run(command, cwd=folder, env=env, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SESSION_LIMIT).returncode
        except subprocess.TimeoutExpired:
            return folder, [f"sta timed out after {SESSION_LIMIT} s"], time.monotonic() - start
    problems = [] if status == 0 else [f"sta exited with {status} (see {folder / 'sta.log'})"]
    return folder, problems, time.monotonic() - start


def number(value):
    try:
        return float(value)
    except ValueError:
        return math.nan


def judge(folder, has_top_spef=True):
    """Problems and figures of one session's results.tsv."""
    problems = []
    figures = {"crossing": {"setup": [], "hold": []}, "partitions": [], "notes": []}
    results = folder / "results.tsv"
    if not results.is_file():
        return ["no results.tsv"], figures

    rows = [line.split("\t") for line in results.read_text().splitlines() if line]
    keys = {row[0] for row in rows}
    if "done" not in keys:
        problems.append("the session stopped before its last report")
    listed = {"unlinked": [], "unannotated": [], "partial": [], "unparsed": []}
    for row in rows:
        key, values = row[0], row[1:]
        if key == "partition":
            figures["partitions"].append(values[0])
        elif key == "unlinked":
            listed[key].append(f"{values[0]} ({values[1]})")
        elif key == "unannotated":
            listed[key].append(values[0])
        elif key == "partial":
            listed[key].append(f"{values[0]} without {' '.join(values[1:])}")
        elif key == "unparsed":
            listed[key].append(f"{values[0]}: {' '.join(values[1:])}")
        elif key in ("setup_crossing", "hold_crossing"):
            side = key.split("_")[0]
            figures["crossing"][side].append((number(values[0]), values[1], values[2]))
        elif key in ("cells", "empty_black_boxes", "unannotated_drivers", "partial_drivers", "unclocked_pins",
                     "setup_wns", "setup_tns", "hold_wns", "hold_tns", "setup_crossings", "hold_crossings"):
            figures[key] = number(values[0])
        elif key != "done":
            problems.append(f"unknown result {key}")

    # The full lists stay in results.tsv
    titles = {"unlinked": "unlinked instance", "unannotated": "unannotated net at driver",
              "partial": "partly annotated net at driver", "unparsed": "unparsed line in"}
    for key, items in listed.items():
        for item in items[:3]:
            problems.append(f"{titles[key]} {item}")
        if len(items) > 3:
            problems.append(f"{len(items) - 3} more of: {titles[key]}")

    if sorted(figures["partitions"]) != sorted(INSTANCES):
        problems.append(f"partitions linked: {' '.join(figures['partitions']) or 'none'}, "
                        f"expected {' '.join(INSTANCES)}")
    for key in ("cells", "unannotated_drivers", "partial_drivers", "unclocked_pins",
                "setup_wns", "setup_tns", "hold_wns", "hold_tns", "setup_crossings", "hold_crossings"):
        if key not in figures or math.isnan(figures[key]):
            problems.append(f"no figure {key}")
    if figures.get("unclocked_pins", 0) > 0:
        problems.append(f"{figures['unclocked_pins']:.0f} register clock pins without a clock")
    for side in ("setup", "hold"):
        wns = figures.get(f"{side}_wns", math.nan)
        # OpenSTA gives a huge slack when nothing is timed
        if wns > 1e9:
            problems.append(f"no {side} path was timed")
        elif wns < 0:
            problems.append(f"{side} worst slack {wns:.1f} ps, TNS {figures.get(side + '_tns', math.nan):.1f} ps")
        if figures.get(f"{side}_crossings") == 0:
            problems.append(f"no {side} path crosses a partition boundary")

    log = folder / "sta.log"
    if log.is_file():
        text = log.read_text(errors="replace")
        lost = len(re.findall(r"^Warning 1652: ", text, re.M))
        if lost:
            problems.append(f"{lost} SPEF nodes not found in the netlist (Warning 1652 in sta.log)")
    if not has_top_spef:
        figures["notes"].append("the top was timed without parasitics")
    if figures.get("empty_black_boxes"):
        figures["notes"].append(f"{figures['empty_black_boxes']:.0f} instances without pins or Liberty "
                                f"(tap or filler cells) were left out")
    return problems, figures


def slack(value):
    return "none" if math.isnan(value) or value > 1e9 else f"{value:.1f}"


def summary(sessions):
    lines = ["mode     corner  setup WNS  setup TNS   hold WNS   hold TNS  crossing setup  crossing hold  (ps)"]
    for (mode, corner), (problems, figures, seconds) in sessions.items():
        worst = {side: min((path[0] for path in figures["crossing"][side]), default=math.nan)
                 for side in ("setup", "hold")}
        lines.append(f"{mode:8} {corner:6} {slack(figures.get('setup_wns', math.nan)):>10} "
                     f"{slack(figures.get('setup_tns', math.nan)):>10} {slack(figures.get('hold_wns', math.nan)):>10} "
                     f"{slack(figures.get('hold_tns', math.nan)):>10} {slack(worst['setup']):>15} "
                     f"{slack(worst['hold']):>14}")
    for (mode, corner), (problems, figures, seconds) in sessions.items():
        lines.append("")
        cells = figures.get("cells", math.nan)
        took = f", {seconds:.0f} s" if seconds else ""
        lines.append(f"{mode} {corner}: " + ("not timed" if math.isnan(cells) else f"{cells:.0f} cells{took}"))
        for side in ("setup", "hold"):
            for value, start, end in figures["crossing"][side][:5]:
                lines.append(f"  {side} {value:8.1f}  {start} -> {end}")
        for note in figures["notes"]:
            lines.append(f"  note: {note}")
        for problem in problems[:20]:
            lines.append(f"  FAIL {problem}")
        if len(problems) > 20:
            lines.append(f"  FAIL ... and {len(problems) - 20} more")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", type=Path, default=Path("build/signoff/maia_bisr/layout/final.v"))
    parser.add_argument("--quad-netlist", type=Path, default=Path("build/signoff/maia_quad/layout/final.v"))
    parser.add_argument("--top-spef", default="build/signoff/maia_bisr/parasitics/{corner}.spef",
                        help="{corner} is SS or FF and {view} slow or fast; 'none' times the top without parasitics")
    parser.add_argument("--quad-spef", default="build/signoff/maia_quad/parasitics/{corner}.spef")
    parser.add_argument("--sdc", default="constraints/maia_bisr_{mode}.sdc")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--out", type=Path, default=Path("build/flat_timing"))
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--threads", type=int, default=2, help="threads of each session")
    parser.add_argument("--judge", action="store_true", help="judge the results in --out without running sta")
    args = parser.parse_args()
    for name in ("top_netlist", "quad_netlist", "out"):
        setattr(args, name, ROOT / getattr(args, name))

    pairs = [(mode, corner) for mode in args.modes for corner in args.corners]
    if args.judge:
        runs = {pair: (args.out / f"{pair[0]}_{pair[1]}", [], 0.0) for pair in pairs}
    else:
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {pair: pool.submit(run_session, args, *pair) for pair in pairs}
            runs = {pair: future.result() for pair, future in futures.items()}

    sessions = {}
    for pair, (folder, problems, seconds) in runs.items():
        found, figures = judge(folder, args.top_spef != "none")
        sessions[pair] = (problems + found, figures, seconds)

    text = summary(sessions)
    failed = any(problems for problems, _, _ in sessions.values())
    text += "\n\nFLAT TIMING " + ("FAIL" if failed else "PASS")
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "summary.txt").write_text(text + "\n")
    print(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
