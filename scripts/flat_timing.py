#!/usr/bin/env python3
"""Flat timing of maia_bisr with its four partitions in OpenSTA."""

import argparse
import functools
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


def unescape(name):
    return name.replace("\\", "")


@functools.lru_cache(maxsize=None)
def spef_connections(path):
    """Connections of every D_NET in a SPEF file, as port names and instance:pin names."""
    names = {}
    nets = {}
    connections = None
    in_map = False
    delimiter = None

    def resolve(token):
        if token.startswith("*") and token[1:] in names:
            token = names[token[1:]]
        return unescape(token)

    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            tag = fields[0]
            if tag == "*DELIMITER":
                delimiter = fields[1]
            elif tag == "*NAME_MAP":
                in_map = True
            elif in_map and re.fullmatch(r"\*\d+", tag):
                names[tag[1:]] = fields[1]
            elif tag == "*D_NET":
                in_map = False
                connections = nets.setdefault(resolve(fields[1]), set())
            elif tag == "*CONN":
                continue
            elif tag in ("*P", "*I") and connections is not None:
                if tag == "*I":
                    instance, _, pin = fields[1].rpartition(delimiter or ":")
                    connections.add(f"{resolve(instance)}:{pin}")
                else:
                    connections.add(resolve(fields[1]))
            elif tag.startswith("*") and not tag[1:2].isdigit():
                in_map = False
                if tag != "*D_NET":
                    connections = None
    if delimiter != ":":
        raise ValueError(f"{path}: pin delimiter {delimiter!r}, expected ':'")
    return nets


# Shape of a DEF orientation on a point
ORIENTATIONS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
                "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
                "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


def oriented(box, orientation):
    corners = [ORIENTATIONS[orientation](box[0], box[1]), ORIENTATIONS[orientation](box[2], box[3])]
    xs, ys = zip(*corners)
    return min(xs), min(ys), max(xs), max(ys)


def shifted(box, dx, dy):
    return box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy


@functools.lru_cache(maxsize=None)
def def_layout(path, wanted):
    """Units, die area, placement of the wanted components and pin shapes of a DEF."""
    layout = {"units": None, "die": None, "components": {}, "pins": {}}
    section = None
    statement = []
    skipping = False
    with open(path) as text:
        for line in text:
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout["units"] = int(fields[3])
                elif fields[0] == "DIEAREA":
                    numbers = [int(field) for field in fields if re.fullmatch(r"-?\d+", field)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    layout["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif fields[0] in ("COMPONENTS", "PINS"):
                    section = fields[0]
                continue
            if fields[0] == "END":
                section = None
                continue
            # Most components are skipped, which keeps a large DEF quick
            if section == "COMPONENTS" and not statement and fields[0] == "-" and unescape(fields[1]) not in wanted:
                skipping = True
            if skipping:
                skipping = fields[-1] != ";"
                continue
            statement += fields
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "COVER"):
                        layout["components"][unescape(statement[1])] = (
                            statement[2], int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
            else:
                layout["pins"][unescape(statement[1])] = pin_shapes(statement)
            statement = []
    if layout["units"] is None or layout["die"] is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return layout


def pin_shapes(statement):
    """Layer and box of every port of a DEF pin statement, placed."""
    shapes = []
    port = []
    words = iter(statement[2:])
    for word in words:
        if word == "PORT" and port:
            raise ValueError(f"pin {statement[1]}: port without placement")
        if word == "LAYER":
            layer = next(words)
            numbers = []
            while len(numbers) < 4:
                word = next(words)
                if re.fullmatch(r"-?\d+", word):
                    numbers.append(int(word))
                elif word in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    next(words)
            port.append((layer, tuple(numbers)))
        elif word in ("PLACED", "FIXED", "COVER"):
            next(words)
            x, y = int(next(words)), int(next(words))
            next(words)
            orientation = next(words)
            shapes += [(layer, shifted(oriented(box, orientation), x, y)) for layer, box in port]
            port = []
    return shapes


def touching(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


class PortCheck:
    """Nets that have no wire at the top because their port lies on a partition pin."""

    def __init__(self, top_spef, quad_spef, top_def, quad_def):
        self.files = {"top SPEF": top_spef, "partition SPEF": quad_spef, "top DEF": top_def,
                      "partition DEF": quad_def}
        self.parsed = None
        self.error = None

    def parse(self):
        for title, path in self.files.items():
            if path is None or not path.is_file():
                self.error = f"no {title} to check it against"
                return
        try:
            self.parsed = (spef_connections(self.files["top SPEF"]), def_layout(self.files["top DEF"], INSTANCES),
                           def_layout(self.files["partition DEF"], ()),
                           spef_connections(self.files["partition SPEF"]))
        except (OSError, ValueError, IndexError, StopIteration) as error:
            self.error = f"check failed: {error}"

    def fault(self, driver, net, connections, missing):
        """Why the net is not a port on an annotated partition pin, or None when it is."""
        names = connections.split()
        ports = [name for name in names if "/" not in name]
        pins = [name for name in names if name.split("/")[0] in INSTANCES and name.count("/") == 1]
        if not net or len(names) != 2 or len(ports) != 1 or len(pins) != 1:
            return "not a lone top port on a partition pin"
        port = ports[0]
        instance, pin = pins[0].split("/")
        if self.error is None and self.parsed is None:
            self.parse()
        if self.error:
            return self.error
        top_nets, top, quad, partition_nets = self.parsed
        if unescape(net) in top_nets:
            return "the top SPEF has a wire for it"

        # Pin shapes of the partition, placed in the top
        if port not in top["pins"] or instance not in top["components"] or pin not in quad["pins"]:
            return f"{port}, {instance} or its pin {pin} is missing from the DEF files"
        _, x, y, orientation = top["components"][instance]
        scale = top["units"] / quad["units"]
        die = quad["die"]
        outline = oriented((0, 0, die[2] - die[0], die[3] - die[1]), orientation)
        placed = []
        for layer, box in quad["pins"][pin]:
            local = tuple(round(value * scale) for value in shifted(box, -die[0], -die[1]))
            placed.append((layer, shifted(oriented(local, orientation), x - round(outline[0] * scale),
                                          y - round(outline[1] * scale))))
        if not any(layer == other_layer and touching(box, other)
                   for layer, box in top["pins"][port] for other_layer, other in placed):
            return f"{port} does not abut {instance}/{pin}"

        # Every other end of the net must be on the partition's own net of that pin
        inside = [connections for connections in partition_nets.values() if pin in connections]
        if len(inside) != 1:
            return f"{len(inside)} nets on {pin} in the partition SPEF"
        for name in [driver] + missing:
            if name == port:
                continue
            if not name.startswith(instance + "/"):
                return f"{name} is outside {instance}"
            cell, _, terminal = name[len(instance) + 1:].rpartition("/")
            if f"{cell}:{terminal}" not in inside[0]:
                return f"{name} is not on the partition SPEF's net of {pin}"
        return None


def number(value):
    try:
        return float(value)
    except ValueError:
        return math.nan


def judge(folder, has_top_spef=True, ports=None):
    """Problems and figures of one session's results.tsv. Ports is the PortCheck of its corner."""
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
    unloaded = {}
    on_partition_pins = []
    for row in rows:
        key, values = row[0], row[1:]
        if key == "partition":
            figures["partitions"].append(values[0])
        elif key == "unlinked":
            listed[key].append(f"{values[0]} ({values[1]})")
        elif key == "unannotated":
            listed[key].append(values[0])
        elif key == "unloaded":
            unloaded.setdefault(values[1], []).append(values[0])
        elif key == "partial":
            driver, net, connections, missing = values[0], values[1], values[2], values[3:]
            fault = ports.fault(driver, net, connections, missing) if ports else "no port check"
            if fault is None:
                on_partition_pins.append(f"{net} on {' '.join(name for name in connections.split() if '/' in name)}")
            else:
                listed[key].append(f"{driver} without {' '.join(missing[:5])} ({fault})")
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

    # Listed, not failed. The full lists are in annotation_notes.txt.
    for reason, drivers in sorted(unloaded.items()):
        figures["notes"].append(f"{len(drivers)} unannotated drivers with {reason}, such as {', '.join(drivers[:3])}")
    if on_partition_pins:
        figures["notes"].append(f"{len(on_partition_pins)} nets with no wire, port on partition pin, such as "
                                f"{', '.join(on_partition_pins[:2])}")
    notes = [f"unloaded\t{driver}\t{reason}" for reason, drivers in sorted(unloaded.items()) for driver in drivers]
    notes += [f"no wire, port on partition pin\t{net}" for net in on_partition_pins]
    (folder / "annotation_notes.txt").write_text("".join(line + "\n" for line in notes))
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
    parser.add_argument("--top-def", type=Path, default=Path("build/signoff/maia_bisr/layout/final.def"),
                        help="pin positions, for nets whose top port lies on a partition pin")
    parser.add_argument("--quad-def", type=Path, default=Path("build/signoff/maia_quad/layout/final.def"))
    parser.add_argument("--sdc", default="constraints/maia_bisr_{mode}.sdc")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--out", type=Path, default=Path("build/flat_timing"))
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--threads", type=int, default=2, help="threads of each session")
    parser.add_argument("--judge", action="store_true", help="judge the results in --out without running sta")
    args = parser.parse_args()
    for name in ("top_netlist", "quad_netlist", "top_def", "quad_def", "out"):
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
        corner = pair[1]
        ports = PortCheck(corner_path(args.top_spef, corner), corner_path(args.quad_spef, corner),
                          args.top_def, args.quad_def)
        found, figures = judge(folder, args.top_spef != "none", ports)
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
