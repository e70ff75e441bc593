#!/usr/bin/env python3
"""Hand-off views of both levels from their final databases, with a manifest."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import scan_sim  # noqa: E402

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SCRIPTS = ROOT / "flow/scripts"

TOP = "maia_bisr"
QUAD = "maia_quad"
LEVELS = (QUAD, TOP)
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
MODES = ("func", "capture", "shift")
WORKLOADS = ("func", "shift")
QUADRANTS = 4
MANIFEST = "MANIFEST"
WORK = "work"

# The block's supply pins for the chip. The partition's are on M6 and the
# top reads them from the partition's own abstract.
SUPPLY_PIN_LAYERS = ("M9", "M8")


class ViewError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def expected_views():
    """Every file of the hand-off, relative to the views folder."""
    paths = []
    for level in LEVELS:
        paths += [f"{level}/{level}.gds", f"{level}/{level}.lef", f"{level}/{level}.v",
                  f"{level}/{level}_physical.v", f"{level}/{level}_scan_chains.txt",
                  f"{level}/{level}_north_pins.txt"]
        paths += [f"{level}/{level}_{view}.lib" for view in CORNERS.values()]
        paths += [f"{level}/{level}_{view}.spef" for view in CORNERS.values()]
        paths += [f"{level}/{level}_{mode}.sdc" for mode in MODES]
    for workload in WORKLOADS:
        paths += [f"ir/{level}_{workload}.png" for level in (TOP, QUAD)]
        paths += [f"ir/{workload}_figures.json", f"ir/{workload}_report.txt"]
    paths.append("ir/ir_summary.txt")
    return paths


# Manifest

class Manifest:
    def __init__(self, folder, run, commit):
        self.folder = Path(folder)
        self.run = run
        self.commit = commit
        self.written = {}
        self.missing = {}
        self.notes = []

    def add(self, path, note=None):
        relative = Path(path).resolve().relative_to(self.folder.resolve()).as_posix()
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            raise ViewError(f"{relative} was not written or is empty")
        self.written[relative] = sha256(path)
        if note:
            self.notes.append(f"{relative}: {note}")

    def fail(self, paths, reason):
        reason = " ".join(str(reason).split())
        for path in paths:
            if path not in self.written:
                self.missing.setdefault(path, reason)

    def note(self, text):
        self.notes.append(text)

    def write(self):
        lines = [
            "# Hand-off views of maia_bisr and maia_quad, written by scripts/views.py",
            f"# run {self.run}, commit {self.commit}",
            "# sha256 run commit file, or 'missing' run commit file reason",
        ]
        for path in sorted(self.written):
            lines.append(f"{self.written[path]} {self.run} {self.commit} {path}")
        for path in sorted(self.missing):
            lines.append(f"missing {self.run} {self.commit} {path} {self.missing[path]}")
        lines += [f"# note {note}" for note in self.notes]
        (self.folder / MANIFEST).write_text("\n".join(lines) + "\n")


def check_manifest(folder):
    """Problems of a views folder against its manifest; an empty list means it holds."""
    folder = Path(folder)
    manifest = folder / MANIFEST
    if not manifest.is_file():
        return [f"{manifest} does not exist"]
    problems = []
    listed = {}
    runs = set()
    for number, line in enumerate(manifest.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(maxsplit=4)
        if len(fields) < 4:
            problems.append(f"line {number} cannot be read: '{line}'")
            continue
        status, run, commit, path = fields[:4]
        reason = fields[4] if len(fields) > 4 else ""
        if path in listed:
            problems.append(f"line {number}: {path} is listed twice")
        listed[path] = status
        runs.add((run, commit))
        if not re.fullmatch(r"[0-9a-f]{40}(\+modified)?", commit):
            problems.append(f"line {number}: '{commit}' is not a commit")
        if status == "missing":
            if not reason:
                problems.append(f"line {number}: {path} is missing without a reason")
            continue
        if not re.fullmatch(r"[0-9a-f]{64}", status) or reason:
            problems.append(f"line {number} cannot be read: '{line}'")
            continue
        target = folder / path
        if not target.is_file():
            problems.append(f"{path} is listed but does not exist")
        elif sha256(target) != status:
            problems.append(f"{path} does not match its sha256")
    if len(runs) > 1:
        problems.append(f"the views come from {len(runs)} runs or commits: "
                        + ", ".join(f"{run} {commit}" for run, commit in sorted(runs)))
    for path in expected_views():
        if path not in listed:
            problems.append(f"{path} is not in the manifest")
        elif listed[path] == "missing":
            problems.append(f"{path} was not written")
    for target in sorted(folder.rglob("*")):
        relative = target.relative_to(folder).as_posix()
        if target.is_file() and relative != MANIFEST and not relative.startswith(WORK + "/") and relative not in listed:
            problems.append(f"{relative} is in the folder but not in the manifest")
    return problems


# Inputs

def git_commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "--no-optional-locks", "status", "--porcelain", "--untracked-files=no"],
                                cwd=ROOT, capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise ViewError(f"git cannot name the commit: {error}")
    return head.stdout.strip() + ("+modified" if status.stdout.strip() else "")


def config_value(level, name, **settings):
    """A variable of the level's config.mk as the flow's make sees it."""
    command = ["make", "--no-print-directory", "-s", "-f", str(ROOT / f"flow/{level}/config.mk"), "-f", "-",
               "views-value"] + [f"{key}={value}" for key, value in settings.items()]
    result = subprocess.run(command, input=f"views-value:\n\t@echo $({name})\n", capture_output=True, text=True,
                            env=dict(os.environ, FLOW_HOME=str(FLOW_HOME), MAIA_ROOT=str(ROOT)))
    if result.returncode != 0:
        raise ViewError(f"make cannot read {name} of flow/{level}/config.mk: {result.stderr.strip()}")
    return result.stdout.split()


def need(path, older_than=()):
    """An input that exists and was written after the files it is derived from."""
    path = Path(path)
    if not path.is_file():
        raise ViewError(f"{path} does not exist")
    for source in older_than:
        if Path(source).is_file() and path.stat().st_mtime < Path(source).stat().st_mtime:
            raise ViewError(f"{path} is older than {source}")
    return path


def copy(source, target, manifest, note=None):
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)
    manifest.add(target, note)


# OpenROAD sessions

def openroad(script, log, timeout, **settings):
    env = dict(os.environ, FLOW_HOME=str(FLOW_HOME), FLOW_SCRIPTS=str(SCRIPTS),
               **{key: str(value) for key, value in settings.items()})
    started = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                    stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=timeout)
        except FileNotFoundError:
            raise ViewError("openroad is not installed")
        except subprocess.TimeoutExpired:
            raise ViewError(f"openroad timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise ViewError(f"openroad failed with exit code {result.returncode}, see {log}")
    errors = [line for line in Path(log).read_text(errors="replace").splitlines() if line.startswith("[ERROR")]
    if errors:
        raise ViewError(f"{errors[0]} (see {log})")
    return time.monotonic() - started


# Physical views

def read_shapes(path):
    die, pins, straps = None, [], []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "die" and len(fields) == 5:
            die = tuple(float(value) for value in fields[1:])
        elif fields and fields[0] == "pin" and len(fields) == 9:
            pins.append({"name": fields[1], "direction": fields[2], "use": fields[3], "layer": fields[4],
                         "box": tuple(float(value) for value in fields[5:])})
        elif fields and fields[0] == "strap" and len(fields) == 8:
            straps.append({"net": fields[1], "use": fields[2], "layer": fields[3],
                           "box": tuple(float(value) for value in fields[4:])})
        else:
            raise ViewError(f"{path}: cannot read the line '{line}'")
    if die is None:
        raise ViewError(f"{path} gives no die area")
    return die, pins, straps


def side_of(box, die, tolerance=0.05):
    if box[3] >= die[3] - tolerance:
        return "north"
    if box[1] <= die[1] + tolerance:
        return "south"
    if box[0] <= die[0] + tolerance:
        return "west"
    if box[2] >= die[2] - tolerance:
        return "east"
    return "inside"


def lef_macro(text, name):
    """Pins with their layers and rectangles, and the obstruction layers, of one LEF macro."""
    match = re.search(rf"^MACRO {re.escape(name)}\n(.*?)^END {re.escape(name)}\n", text, re.S | re.M)
    if not match:
        raise ViewError(f"the LEF has no macro {name}")
    body = match.group(1)
    pins = {}
    for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        layers, layer = {}, None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                layers.setdefault(layer, [])
            elif words[:1] == ["RECT"] and layer:
                layers[layer].append(tuple(float(value) for value in words[1:5]))
        pins[pin] = layers
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    obs_layers = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    return pins, obs_layers, (float(size.group(1)), float(size.group(2))) if size else None


def supply_pin_block(net, use, straps):
    lines = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
    for layer in SUPPLY_PIN_LAYERS:
        boxes = sorted(strap["box"] for strap in straps if strap["net"] == net and strap["layer"] == layer)
        if not boxes:
            raise ViewError(f"the database has no {layer} strap of {net}")
        lines.append(f"      LAYER {layer} ;")
        lines += [f"        RECT  {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} ;" for box in boxes]
    lines += ["    END", f"  END {net}"]
    return "\n".join(lines) + "\n"


def supply_pins_from_straps(text, straps):
    """The block's LEF with each supply pin made of its whole M8 and M9 straps.

    write_abstract_lef gives the M9 straps, but of M8 only the 40 nm where
    each strap meets the west and east edges, and slivers of the M1, M2 and
    M6 rails at the edges, which the chip must not connect to.
    """
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pattern = re.compile(rf"^  PIN {net}\n.*?^  END {net}\n", re.S | re.M)
        if not pattern.search(text):
            raise ViewError(f"write_abstract_lef wrote no pin {net}")
        text = pattern.sub(lambda _: supply_pin_block(net, use, straps), text, count=1)
    return text


def check_lef(text, level, die, pins, used_layers):
    lef_pins, obs_layers, size = lef_macro(text, level)
    if size is None or abs(size[0] - (die[2] - die[0])) > 0.01 or abs(size[1] - (die[3] - die[1])) > 0.01:
        raise ViewError(f"LEF size {size} differs from the die {die}")
    names = {pin["name"] for pin in pins}
    if set(lef_pins) != names:
        extra, absent = sorted(set(lef_pins) - names), sorted(names - set(lef_pins))
        raise ViewError(f"LEF pins differ from the database: {len(absent)} absent ({', '.join(absent[:5])}), "
                        f"{len(extra)} extra ({', '.join(extra[:5])})")
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["layer"] not in lef_pins[pin["name"]]:
            raise ViewError(f"LEF pin {pin['name']} is not on {pin['layer']}")
    unblocked = sorted(set(used_layers) - obs_layers)
    if unblocked:
        raise ViewError(f"the LEF has no obstruction on {', '.join(unblocked)}")
    return lef_pins


def routing_layers(level):
    top = config_value(level, "MAX_ROUTING_LAYER")
    if len(top) != 1 or not re.fullmatch(r"M\d", top[0]):
        raise ViewError(f"flow/{level}/config.mk gives no MAX_ROUTING_LAYER")
    return [f"M{index}" for index in range(1, int(top[0][1:]) + 1)]


def north_pins(level, die, pins, folder, manifest):
    north = sorted((pin["box"][0], pin["name"], pin["layer"]) for pin in pins
                   if pin["use"] == "SIGNAL" and side_of(pin["box"], die) == "north")
    frozen = [line.strip() for line in (ROOT / "flow/pins/north_order.txt").read_text().splitlines()
              if line.strip() and not line.startswith("#")]
    if level == QUAD:
        frozen = [name.replace("fv0_", "fv_", 1) for name in frozen if name.startswith("fv0_")]
    names = [name for _, name, _ in north]
    if names != frozen:
        first = next((index for index, pair in enumerate(zip(names, frozen)) if pair[0] != pair[1]),
                     min(len(names), len(frozen)))
        raise ViewError(f"the north pins of {level} differ from the frozen order at position {first} "
                        f"({len(names)} pins, {len(frozen)} in the order)")
    path = folder / f"{level}_north_pins.txt"
    lines = [f"# North pins of {level} from west to east, read from its final database by scripts/views.py",
             f"# {len(north)} pins, in the frozen order of flow/pins/north_order.txt",
             f"{'position':>8} {'pin':<16} {'layer':<5} {'x_um':>9}"]
    for index, (x, name, layer) in enumerate(north):
        lines.append(f"{index:>8} {name:<16} {layer:<5} {x:>9.3f}")
    path.write_text("\n".join(lines) + "\n")
    manifest.add(path)


def gds_summary(path, level):
    """Top cell, placements of the partition and empty cells of a GDS, read by KLayout's Python module."""
    python = os.environ.get("PYTHON_EXE")
    if not python:
        raise ViewError("PYTHON_EXE is not set, so KLayout's Python module cannot be found")
    script = (
        "import json, sys\n"
        "import klayout.db as db\n"
        "layout = db.Layout()\n"
        "layout.read(sys.argv[1])\n"
        "tops = [cell.name for cell in layout.top_cells()]\n"
        "top = layout.top_cells()[0]\n"
        "placed = {}\n"
        "for inst in top.each_inst():\n"
        "    placed[inst.cell.name] = placed.get(inst.cell.name, 0) + inst.size()\n"
        "empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())\n"
        "quad = layout.cell('maia_quad')\n"
        "print(json.dumps({'tops': tops, 'quads': placed.get('maia_quad', 0), 'empty': empty,\n"
        "                  'quad_empty': quad is None or quad.is_empty()}))\n"
    )
    result = subprocess.run([python, "-c", script, str(path)], capture_output=True, text=True, timeout=900)
    if result.returncode != 0:
        raise ViewError(f"KLayout cannot read {path}: {result.stderr.strip()[-300:]}")
    summary = json.loads(result.stdout.strip().splitlines()[-1])
    if summary["tops"] != [level]:
        raise ViewError(f"{path} has the top cells {summary['tops']}, not {level}")
    if summary["quad_empty"]:
        raise ViewError(f"{path} holds no layout of maia_quad")
    if level == TOP and summary["quads"] != QUADRANTS:
        raise ViewError(f"{path} places maia_quad {summary['quads']} times, not {QUADRANTS}")
    return summary


def check_liberty(path, level, view):
    text = Path(path).read_text(errors="replace")
    if not re.search(rf"^library \({level}_{view}\)", text, re.M):
        raise ViewError(f"{path} is not the library {level}_{view}")
    if not re.search(rf'^\s*cell \("?{level}"?\)', text, re.M):
        raise ViewError(f"{path} has no cell {level}")


def check_sdc(path, mode):
    text = Path(path).read_text(errors="replace")
    clocks = re.findall(r"^create_clock -name (\S+)", text, re.M)
    if "clk" not in clocks:
        raise ViewError(f"{path} defines no clock clk")
    if not re.search(r"^set_input_delay ", text, re.M) or not re.search(r"^set_output_delay ", text, re.M):
        raise ViewError(f"{path} has no port delays")
    case = "0" if mode == "func" else "1"
    if not re.search(rf"^set_case_analysis {case} \[get_ports {{?test_mode}}?\]", text, re.M):
        raise ViewError(f"{path} does not hold test_mode at {case}")


# Scan chains

def module_instances(modules, name):
    """Cell and pin connections of every instance of a module."""
    found = {}
    for cell, instance, connections in scan_sim.INSTANCE.findall(modules[name]):
        if cell != "module":
            pins = {pin: value.strip() for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections)}
            found[instance.lstrip("\\")] = (cell, pins)
    return found


class Netlist:
    """Modules of a netlist with their ports, drivers and instances, each read once."""

    def __init__(self, text):
        self.modules = scan_sim.split_modules(text)
        self.ports, self.drivers, self.instances = {}, {}, {}

    def load(self, module):
        if module not in self.modules:
            raise ViewError(f"module {module} is not in the netlist")
        if module not in self.ports:
            self.ports[module] = scan_sim.module_ports(self.modules[module], module)
            self.drivers[module] = scan_sim.net_drivers(self.modules, module)
            self.instances[module] = module_instances(self.modules, module)


def chain_clock(netlist, path, level):
    """Clock of a scan flop in the test modes, traced back through buffers, gates and levels.

    At the top the trace ends at a clock multiplexer, whose test input (B1)
    leads to one of the phase generator's cells u_ph<n>_buf or u_ph<n>_inv.
    """
    module, name, stack = level, path, []
    netlist.load(level)
    if level == TOP and re.match(r"u_quad\d\.", path):
        instance, name = path.split(".", 1)
        stack.append((TOP, netlist.instances[TOP][instance][1]))
        module = QUAD
        netlist.load(QUAD)
    if name not in netlist.instances[module]:
        raise ViewError(f"scan flop {path} is not in the netlist")
    net = netlist.instances[module][name][1].get("CLK")
    for _ in range(10000):
        ports = netlist.ports[module]
        if net in ports and ports[net][0] == "input":
            if not stack:
                return net
            module, pins = stack.pop()
            net = pins[net]
            continue
        driver = netlist.drivers[module].get(net)
        if driver is None:
            raise ViewError(f"clock net {net} of {path} has no driver")
        if driver[0] == "assign":
            net = driver[1]
            continue
        if driver[0] != "cell":
            raise ViewError(f"the clock of {path} comes from a submodule")
        _, instance, cell, pins = driver
        instance = instance.lstrip("\\")
        phase = re.search(r"u_ph(\d)_(buf|inv)$", instance)
        if phase:
            return f"shift_ph{phase.group(1)}"
        if re.match(r"(BUF|HB|INV)", cell):
            net = pins["A"]
        elif cell.startswith("ICG"):
            net = pins["CLK"]
        elif cell.startswith("AO22") and instance.endswith("u_mux"):
            net = pins["B1"]
        else:
            raise ViewError(f"the clock of {path} passes {cell} {instance}")
    raise ViewError(f"the clock of {path} does not end")


def read_chain_file(path, offset=0):
    try:
        return scan_sim.read_chains(path, offset)
    except scan_sim.ScanError as error:
        raise ViewError(str(error))


def scan_description(level, netlists, chain_files, die, pins, folder, manifest, physical=None):
    text = "\n".join(Path(path).read_text() for path in netlists)
    width = scan_sim.module_ports(text, level)["scan_in"][1]
    expected = read_chain_file(chain_files[0])
    if level == TOP:
        for quadrant in range(QUADRANTS):
            expected.update(read_chain_file(chain_files[1], offset=8 * quadrant + 8))
    if sorted(expected) != list(range(width)):
        raise ViewError(f"{width} scan ports of {level} for chains {sorted(expected)}")

    orders, errors = scan_sim.trace_chains(text, level, width)
    for index, (flops, parity) in sorted(orders.items()):
        if (len(flops), parity) != (expected[index]["length"], expected[index]["parity"]):
            errors.append(f"chain {index} traces {len(flops)} flops with parity {parity}, "
                          f"scan_chains.txt gives {expected[index]['length']} and {expected[index]['parity']}")
    if physical:
        physical_text = "\n".join(Path(path).read_text() for path in physical)
        physical_orders, physical_errors = scan_sim.trace_chains(physical_text, level, width)
        errors += [f"physical netlist: {error}" for error in physical_errors]
        errors += [f"physical netlist: chain {index} differs from the logical netlist"
                   for index in orders if physical_orders.get(index) != orders[index]]
    if errors:
        raise ViewError("; ".join(errors[:4]))

    netlist = Netlist(text)
    location = {}
    for pin in pins:
        location[pin["name"]] = (side_of(pin["box"], die), (pin["box"][0] + pin["box"][2]) / 2)
    summary, details = [], []
    for index, (flops, parity) in sorted(orders.items()):
        clocks = {chain_clock(netlist, flop, level) for flop in flops}
        if len(clocks) != 1:
            raise ViewError(f"chain {index} has flops on the clocks {', '.join(sorted(clocks))}")
        clock = clocks.pop()
        ports = []
        for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
            if port not in location:
                raise ViewError(f"{port} has no pin in the database")
            side, x = location[port]
            ports.append(f"{port} {side} {x:.2f}")
        summary.append(f"{index:>5}  {ports[0]:<26} {ports[1]:<27} {len(flops):>6} {parity:>6}  {clock}")
        details.append(f"chain {index}: scan_in[{index}] to scan_out[{index}], {len(flops)} flops on {clock}")
        details += [f"{position:>6} {flop}" for position, flop in enumerate(flops, 1)]
        details.append("")

    clock_note = ("The partition's clk is driven in the test modes by the top's multiplexer with "
                  "shift_ph<q> for quadrant q." if level == QUAD else
                  "Clocks are the shift phases behind each chain's clock multiplexer in capture and shift.")
    lines = [
        f"# Scan chains of {level}, traced by scripts/views.py in {', '.join(Path(p).name for p in netlists)}",
        "# Every chain shifts on the rising edge of its clock while scan_enable is high. Every scan flop",
        "# (SDFH) drives the next from its inverted output, so a chain of parity 1 inverts its data.",
        "# Flop 1 is next to scan_in. Pin positions are x in um on the named edge.",
        f"# {clock_note}",
        "",
        f"{'chain':>5}  {'scan_in':<26} {'scan_out':<27} {'length':>6} {'parity':>6}  clock",
        *summary,
        "",
        *details,
    ]
    path = folder / f"{level}_scan_chains.txt"
    path.write_text("\n".join(lines))
    manifest.add(path)


# IR maps

def ir_views(candidates, out, manifest, databases):
    """Maps, figures and a short table of the latest IR run of each workload.

    Each candidate folder is one that scripts/ir_drop.py wrote with --maps,
    holding WORKLOAD/figures.json and WORKLOAD/report.txt from --work.
    """
    folder = out / "ir"
    folder.mkdir(parents=True, exist_ok=True)
    rows, worst, missing = [], [], []
    for workload in WORKLOADS:
        complete = []
        for base in candidates:
            base = Path(base)
            files = {"figures": base / workload / "figures.json", "report": base / workload / "report.txt"}
            files.update({level: base / f"{level}_{workload}.png" for level in (TOP, QUAD)})
            absent = [str(path) for path in files.values() if not path.is_file()]
            if absent:
                missing += absent
                continue
            stale = [str(path) for path in files.values() for odb in databases
                     if path.stat().st_mtime < odb.stat().st_mtime]
            if stale:
                missing += [f"{path} (older than a final database)" for path in sorted(set(stale))]
                continue
            complete.append((files["figures"].stat().st_mtime, base, files))
        if not complete:
            continue
        _, base, files = max(complete)
        copy(files["figures"], folder / f"{workload}_figures.json", manifest)
        copy(files["report"], folder / f"{workload}_report.txt", manifest)
        for level in (TOP, QUAD):
            copy(files[level], folder / f"{level}_{workload}.png", manifest)
        manifest.note(f"ir/*{workload}*: copied from {base}")
        try:
            figures = json.loads(files["figures"].read_text())
            for rail in ("VDD", "VSS"):
                entry = figures[rail]
                verdict = "within" if entry["sum_pct"] <= entry["limit_pct"] else "over"
                rows.append(f"{workload:<8} {rail:<4} {entry['top_mv']:>7.2f} {entry['quad_mv']:>9.2f} "
                            f"{entry['sum_mv']:>7.2f} {entry['sum_pct']:>6.2f} {entry['limit_pct']:>6.1f}  {verdict}")
                worst.append(f"{workload:<8} {rail:<4} top {entry['top_worst_at']}; "
                             f"partition {entry['quad_worst_at']}")
        except (KeyError, TypeError, ValueError) as error:
            raise ViewError(f"{files['figures']} cannot be read: {error}")
    if len(rows) != 2 * len(WORKLOADS):
        raise ViewError("IR results missing: " + ", ".join(sorted(set(missing))))
    lines = [
        "# Static IR of both levels together at 1.25 times each workload's power, SS (0.63 V),",
        "# from the figures.json of scripts/ir_drop.py copied beside this file",
        "",
        f"{'workload':<8} {'rail':<4} {'top_mV':>7} {'part_mV':>9} {'sum_mV':>7} {'sum_%':>6} {'limit':>6}  verdict",
        *rows,
        "",
        "# Worst instances",
        *worst,
    ]
    (folder / "ir_summary.txt").write_text("\n".join(lines) + "\n")
    manifest.add(folder / "ir_summary.txt")


# Main

def level_views(level):
    return {
        "gds": [f"{level}/{level}.gds"],
        "lef": [f"{level}/{level}.lef"],
        "netlist": [f"{level}/{level}.v", f"{level}/{level}_physical.v"],
        "lib": [f"{level}/{level}_{view}.lib" for view in CORNERS.values()],
        "spef": [f"{level}/{level}_{view}.spef" for view in CORNERS.values()],
        "scan": [f"{level}/{level}_scan_chains.txt"],
        "north": [f"{level}/{level}_north_pins.txt"],
        **{f"sdc_{mode}": [f"{level}/{level}_{mode}.sdc"] for mode in MODES},
    }


def prepare_folder(out):
    if out.exists():
        if any(out.iterdir()) and not (out / MANIFEST).is_file() and not (out / WORK).is_dir():
            raise ViewError(f"{out} holds files but no views; remove it by hand")
        shutil.rmtree(out)
    (out / WORK).mkdir(parents=True)
    for level in LEVELS:
        (out / level).mkdir()


def sessions_of(level, out, odb, libs, vts):
    """OpenROAD sessions of a level: (views, script, log name, settings)."""
    work = out / WORK
    base = {"DESIGN_NAME": level, "ASAP7_USE_VT": " ".join(vts), "VIEWS_ODB": odb,
            "ADDITIONAL_LIBS": " ".join(libs)}
    sessions = []
    if level == TOP:
        if len([lib for lib in libs if lib.endswith(f"/{QUAD}_slow.lib")]) != 1:
            raise ViewError(f"the top's ADDITIONAL_LIBS name no one {QUAD}_slow.lib: {' '.join(libs)}")
        for corner, view in CORNERS.items():
            corner_libs = [lib.replace(f"{QUAD}_slow.lib", f"{QUAD}_{view}.lib") for lib in libs]
            sessions.append(("lib", SCRIPTS / "views_model.tcl", f"model_{view}", dict(
                base, LIB_CORNER=corner, ADDITIONAL_LIBS=" ".join(corner_libs),
                VIEWS_SPEF=out / level / f"{level}_{view}.spef", VIEWS_SDC=ROOT / f"constraints/{level}_func.sdc",
                VIEWS_LIB=out / level / f"{level}_{view}.lib")))
    for mode in MODES:
        sessions.append((f"sdc_{mode}", SCRIPTS / "views_sdc.tcl", f"sdc_{mode}", dict(
            base, VIEWS_SPEF=out / level / f"{level}_slow.spef", VIEWS_SDC=ROOT / f"constraints/{level}_{mode}.sdc",
            VIEWS_OUT=out / level / f"{level}_{mode}.sdc")))
    physical = dict(base, VIEWS_OUT=out / level, VIEWS_WORK=work)
    if level == TOP:
        physical["VIEWS_LEF"] = work / f"{TOP}_abstract.lef"
    sessions.append(("netlist", SCRIPTS / "views_physical.tcl", "physical", physical))
    return sessions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=ROOT / "build/flow", type=Path, help="folder of the level runs")
    parser.add_argument("--out", default=ROOT / "build/views", type=Path)
    parser.add_argument("--run-name", default="unnamed")
    parser.add_argument("--ir", nargs="+", type=Path, default=[Path("build/ir_work"), Path("build/ir")],
                        help="folders of IR runs, each with WORKLOAD/figures.json and the maps")
    parser.add_argument("--jobs", type=int, default=3, help="OpenROAD sessions side by side, one thread each")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each OpenROAD session")
    parser.add_argument("--check", action="store_true", help="check the manifest of --out and nothing else")
    args = parser.parse_args()
    out = args.out.resolve()

    if args.check:
        problems = check_manifest(out)
        for problem in problems:
            print(f"FAIL {problem}")
        if not problems:
            print(f"PASS {out / MANIFEST} lists every view with its sha256")
        return 1 if problems else 0

    if not re.fullmatch(r"[\w.+-]+", args.run_name):
        raise ViewError(f"run name '{args.run_name}' must be one word")
    started = time.monotonic()
    commit = git_commit()
    prepare_folder(out)
    work = out / WORK
    manifest = Manifest(out, args.run_name, commit)
    build = args.build.resolve()
    run = {level: build / level for level in LEVELS}
    odb = {level: run[level] / "11_final.odb" for level in LEVELS}
    views = {level: level_views(level) for level in LEVELS}

    def attempt(level, keys, step):
        try:
            step()
        except (ViewError, OSError) as error:
            manifest.fail([path for key in keys for path in views[level][key]], error)
            print(f"FAIL {level} {', '.join(keys)}: {error}")

    # Partition views as the top reads them, and the parasitics
    def partition_views():
        for view in CORNERS.values():
            target = out / QUAD / f"{QUAD}_{view}.lib"
            copy(need(run[QUAD] / f"final/{QUAD}_{view}.lib", [odb[QUAD]]), target, manifest)
            check_liberty(target, QUAD, view)
    attempt(QUAD, ["lib"], partition_views)
    attempt(QUAD, ["lef"], lambda: copy(need(run[QUAD] / f"final/{QUAD}.lef", [odb[QUAD]]),
                                        out / QUAD / f"{QUAD}.lef", manifest,
                                        "the partition's abstract as the top reads it"))

    def parasitics(level):
        for view in CORNERS.values():
            copy(need(run[level] / f"11_final_{view}.spef", [odb[level]]), out / level / f"{level}_{view}.spef",
                 manifest)
    for level in LEVELS:
        attempt(level, ["spef"], lambda level=level: parasitics(level))
    manifest.note("*.spef: the three corners hold the same parasitics, since the kit's extraction rules have "
                  "one corner; the corners differ through the cell libraries only")

    # OpenROAD sessions, the top's first since they take longest
    libs = {QUAD: config_value(QUAD, "ADDITIONAL_LIBS"),
            TOP: config_value(TOP, "ADDITIONAL_LIBS", QUAD_ABSTRACT=out / QUAD)}
    vts = config_value(QUAD, "ASAP7_USE_VT")
    sessions = [(level, *session) for level in (TOP, QUAD) for session in sessions_of(level, out, odb[level],
                                                                                       libs[level], vts)]

    def run_session(session):
        level, key, script, name, settings = session
        try:
            need(odb[level])
            for setting in ("VIEWS_SPEF", "VIEWS_SDC"):
                if setting in settings:
                    need(settings[setting])
            seconds = openroad(script, work / f"{level}_{name}.log", args.timeout, **settings)
            print(f"{level} {name}: {seconds:.0f} s")
            return None
        except ViewError as error:
            return error

    failed = {}
    with ThreadPoolExecutor(max(1, args.jobs)) as pool:
        for session, error in zip(sessions, pool.map(run_session, sessions)):
            level, key, _, name, _ = session
            if error:
                failed[(level, key)] = error
                manifest.fail(views[level][key], error)
                print(f"FAIL {level} {name}: {error}")

    # What the sessions wrote
    for level in LEVELS:
        for mode in MODES:
            if (level, f"sdc_{mode}") not in failed:
                target = out / level / f"{level}_{mode}.sdc"
                attempt(level, [f"sdc_{mode}"], lambda target=target, mode=mode: (
                    check_sdc(target, mode), manifest.add(target)))
    manifest.note("*.sdc: write_sdc of each mode's SDC read on the final database with its slow SPEF, so every "
                  "port delay and reference register is resolved and nothing else is sourced")

    def top_models():
        for view in CORNERS.values():
            check_liberty(out / TOP / f"{TOP}_{view}.lib", TOP, view)
            manifest.add(out / TOP / f"{TOP}_{view}.lib")
    if (TOP, "lib") not in failed:
        attempt(TOP, ["lib"], top_models)
    manifest.note(f"{TOP}/*.lib: write_timing_model in func, one corner a session, with the partition's view "
                  "of the same corner and no driving cell on the clock ports")

    shapes = {}
    for level in LEVELS:
        if (level, "netlist") in failed:
            manifest.fail([path for key in ("scan", "north") + (("lef",) if level == TOP else ())
                           for path in views[level][key]], f"the physical session of {level} failed")
            continue
        attempt(level, ["netlist"], lambda level=level: (
            manifest.add(out / level / f"{level}.v", "no supply pins, fillers or taps (write_verilog -remove_cells)"),
            manifest.add(out / level / f"{level}_physical.v",
                         "every cell with its supply pins, fillers and taps (write_verilog -include_pwr_gnd)")))
        try:
            shapes[level] = read_shapes(work / f"{level}_shapes.txt")
        except (ViewError, OSError) as error:
            manifest.fail([path for key in ("scan", "north", "lef") for path in views[level][key]], error)

    # Pins and abstracts
    for level, (die, pins, straps) in shapes.items():
        attempt(level, ["north"], lambda level=level, die=die, pins=pins: north_pins(
            level, die, pins, out / level, manifest))

    def top_abstract():
        die, pins, straps = shapes[TOP]
        text = supply_pins_from_straps(need(work / f"{TOP}_abstract.lef").read_text(), straps)
        used = set(routing_layers(TOP)) | {strap["layer"] for strap in straps}
        lef_pins = check_lef(text, TOP, die, pins, used)
        for net in ("VDD", "VSS"):
            if sorted(lef_pins[net]) != sorted(SUPPLY_PIN_LAYERS):
                raise ViewError(f"supply pin {net} is on {sorted(lef_pins[net])}")
        (out / TOP / f"{TOP}.lef").write_text(text)
        manifest.add(out / TOP / f"{TOP}.lef", "write_abstract_lef -bloat_occupied_layers, with each supply pin "
                     "replaced by the whole M8 and M9 straps of its net")
    if TOP in shapes:
        attempt(TOP, ["lef"], top_abstract)
    if QUAD in shapes and f"{QUAD}/{QUAD}.lef" in manifest.written:
        die, pins, _ = shapes[QUAD]
        attempt(QUAD, ["lef"], lambda: check_lef((out / QUAD / f"{QUAD}.lef").read_text(), QUAD, die, pins,
                                                 routing_layers(QUAD)))

    # Scan chains, traced in the netlists just written
    for level, (die, pins, _) in shapes.items():
        levels = [level] + ([QUAD] if level == TOP else [])
        netlists = [out / name / f"{name}.v" for name in levels]
        physical = [out / name / f"{name}_physical.v" for name in levels]
        chain_files = [run[name] / "scan_chains.txt" for name in levels]
        attempt(level, ["scan"], lambda level=level, die=die, pins=pins, netlists=netlists, physical=physical,
                chain_files=chain_files: scan_description(level, netlists, chain_files, die, pins, out / level,
                                                          manifest, physical))

    # Layout
    def layout(level):
        sources = [odb[level]] + ([run[QUAD] / "11_final.gds"] if level == TOP else [])
        source = need(run[level] / "11_final.gds", sources)
        summary = gds_summary(source, level)
        empty = [name for name in summary["empty"] if name.startswith("fakeram")]
        copy(source, out / level / f"{level}.gds", manifest,
             f"the macros {', '.join(empty)} are empty cells, since the kit has no layout for them" if empty else None)
    for level in LEVELS:
        attempt(level, ["gds"], lambda level=level: layout(level))

    # IR maps
    try:
        ir_views(args.ir, out, manifest, [odb[TOP], odb[QUAD]])
    except (ViewError, OSError) as error:
        manifest.fail([path for path in expected_views() if path.startswith("ir/")], error)
        print(f"FAIL ir: {error}")

    manifest.fail([path for path in expected_views() if path not in manifest.written],
                  "not written; see the output of scripts/views.py")
    manifest.write()
    problems = check_manifest(out)
    print(f"views of run {args.run_name} in {out}: {len(manifest.written)} files written, "
          f"{len(manifest.missing)} missing, {time.monotonic() - started:.0f} s")
    for problem in problems:
        print(f"FAIL {problem}")
    if not problems:
        print(f"PASS every view is written and listed in {out / MANIFEST}")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ViewError as error:
        print(f"FAIL {error}")
        sys.exit(2)
