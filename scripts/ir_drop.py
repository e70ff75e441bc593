#!/usr/bin/env python3
"""Static IR drop of both levels at 1.25 times the power of a workload."""

import argparse
import csv
import json
import math
import os
import re
import shutil
import struct
import subprocess
import sys
import tomllib
import zlib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/asap7"
NLDM = PLATFORM / "lib/NLDM"
SCRIPTS = ROOT / "flow/scripts"

SUPPLY_V = 0.63
CORNER = "SS (0.63 V)"
LIMIT_PCT = 3.0
SCALE = 1.25
RAILS = ("VDD", "VSS")
QUADRANTS = 4
BUMP_SIZE_UM = 1.6

# Macro power of the requirements, at 1 GHz. In shift the macros run at the
# phase clock's 100 MHz, so they get a tenth of it unless Liberty gives more.
MACRO_MW = {"fakeram_256x128": 4.0, "fakeram_256x64": 2.0, "fakeram7_128x64": 2.0}
SHIFT_SHARE = 0.1

TOP = "maia_bisr"
QUAD = "maia_quad"


class IRError(Exception):
    pass


def project_path(path):
    path = Path(path)
    return path if path.is_absolute() else ROOT / path


def need_file(path, what):
    if not Path(path).is_file():
        raise IRError(f"{what} {path} does not exist")
    return Path(path)


def run(command, log, timeout, env=None, cwd=ROOT):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=env, cwd=cwd)
        except FileNotFoundError:
            raise IRError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise IRError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise IRError(f"{command[0]} failed with exit code {result.returncode}, see {log}")
    return Path(log).read_text(errors="replace")


def openroad(script, log, timeout, threads, **settings):
    env = dict(os.environ, FLOW_HOME=str(FLOW_HOME), **{key: str(value) for key, value in settings.items()})
    return run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)],
               log, timeout, env=env)


# Activity of the overlap window

def kit_cell_models(rtl_files):
    """Platform models of the kit cells that the RTL instantiates."""
    text = "\n".join(path.read_text() for path in rtl_files)
    wanted = set(re.findall(r"\b\w+_ASAP7_75t_R\b", text))
    modules, primitives = {}, {}
    for path in sorted((PLATFORM / "verilog/stdcell").glob("asap7sc7p5t_*.v")):
        source = path.read_text()
        for match in re.finditer(r"^\s*module\s+(\w+).*?^\s*endmodule\b", source, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", source, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
    missing = sorted(wanted - set(modules))
    if missing:
        raise IRError(f"no platform model for {', '.join(missing)}")
    parts = ["`timescale 1ns/1ps"] + list(primitives.values())
    parts += ["`celldefine\n" + modules[name] + "\n`endcelldefine" for name in sorted(wanted)]
    return "\n\n".join(parts) + "\n"


def window_bench(vcd):
    return f"""`timescale 1ns/1ps
module ir_window;
  real from_ns;
  real to_ns;

  initial begin
    if ($value$plusargs("ir_from_ns=%f", from_ns) && $value$plusargs("ir_to_ns=%f", to_ns)) begin
      #(from_ns);
      $dumpfile("{vcd}");
      $dumpvars(0, maia_bisr_tb.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("IR_WINDOW %0.1f %0.1f", from_ns, $realtime);
      $finish;
    end
  end
endmodule

bind maia_bisr_tb ir_window u_ir_window ();
"""


def figure(log, name):
    match = re.search(rf"^FIGURE {name} (\S+)$", log, re.M)
    if not match:
        raise IRError(f"the workload run printed no FIGURE {name}")
    return float(match.group(1))


def workload_window(work, timeout):
    """RTL run of the workload bench, then its overlap window dumped to a VCD."""
    design = json.loads((ROOT / "designs/maia_bisr.json").read_text())
    bench = design["bench"]
    rtl = sorted(ROOT.glob("rtl/*.sv"))
    models = sorted(ROOT.glob("tb/models/*.sv"))
    sim = work / "sim"
    sim.mkdir(parents=True, exist_ok=True)
    vcd = sim / "window.vcd"
    (sim / "cells.v").write_text(kit_cell_models(rtl))
    (sim / "ir_window.sv").write_text(window_bench(vcd))

    # Verilator stops in V3Localize when the bench itself is traced. Modules
    # inlined into the bench would then lose their trace too, hence -fno-inline.
    (sim / "trace.vlt").write_text('`verilator_config\ntracing_off -file "tb/maia_bisr_tb.sv"\n')

    command = ["verilator", "--binary", "--timing", "--trace", "-fno-inline", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "--top-module", bench["top"], "-Mdir", str(sim / "obj"), "-j", "4",
               *[f"-I{folder}" for folder in bench["inc"]], str(sim / "trace.vlt"),
               *bench["files"], str(sim / "ir_window.sv"), str(sim / "cells.v"),
               *[str(path) for path in rtl + models]]
    run(command, sim / "build.log", timeout)
    binary = need_file(sim / "obj" / f"V{bench['top']}", "bench binary")

    period = design["clocks"][0]["period_ns"]
    plusargs = ["+test=workload", f"+period_ns={period}"]
    log = run([str(binary), *plusargs], sim / "workload.log", timeout)
    if "BENCH PASS" not in log:
        raise IRError(f"the workload run did not pass, see {sim / 'workload.log'}")
    start = figure(log, "overlap_start_ns")
    end = figure(log, "overlap_end_ns") + period
    cycles = figure(log, "overlap_cycles")
    if cycles <= 0:
        raise IRError("the workload run has no overlap of accumulation and search")

    vcd.unlink(missing_ok=True)
    log = run([str(binary), *plusargs, f"+ir_from_ns={start}", f"+ir_to_ns={end}"], sim / "window.log", timeout)
    if "IR_WINDOW" not in log or not vcd.is_file():
        raise IRError(f"the window run wrote no {vcd}")
    return vcd, start, end, int(cycles)


def flatten_vcd(source, target, root, skip, end_ps):
    """VCD of one instance with flat names, as the netlist has them (u_a.u_b.name)."""
    stack, kept = [], set()
    declarations = []
    with open(source) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$scope":
                stack.append(fields[2])
            elif fields[0] == "$upscope":
                stack.pop()
            elif fields[0] == "$var":
                local = stack[len(root):]
                if stack[:len(root)] == root and not (local and local[0] in skip):
                    name = ".".join(local + [fields[4]])
                    declarations.append(" ".join(["$var", *fields[1:4], name, *fields[5:]]))
                    kept.add(fields[3])
            elif fields[0] == "$enddefinitions":
                break
        if not declarations:
            raise IRError(f"{source} has no signals under {'.'.join(root)}")

        with open(target, "w") as out:
            out.write("$timescale 1ps $end\n$scope module ir $end\n")
            out.write("\n".join(declarations) + "\n$upscope $end\n$enddefinitions $end\n")
            for line in handle:
                if line[0] in "#$":
                    out.write(line)
                    continue
                code = line.split()[-1] if line[0] in "bBrR" else line[1:].strip()
                if code in kept:
                    out.write(line)
            out.write(f"#{end_ps}\n")
    return len(declarations)


def vcd_activity(path, start_ps, end_ps):
    """Toggles per ns of every bit of a flat VCD over the window."""
    names, widths, values = {}, {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$var":
                width, code, name = int(fields[2]), fields[3], fields[4]
                low = 0
                if len(fields) > 6 and fields[5].startswith("["):
                    bounds = fields[5].strip("[]").split(":")
                    low = int(bounds[-1])
                    if len(bounds) == 2 and int(bounds[0]) < low:
                        raise IRError(f"{path}: ascending range of {name}")
                bits = [f"{name}[{low + index}]" for index in range(width)] if (width > 1 or low) else [name]
                names.setdefault(code, []).append(bits)
                widths[code] = width
            elif fields[0] == "$enddefinitions":
                break

        toggles = {code: [0] * width for code, width in widths.items()}
        started = False
        for line in handle:
            if line[0] == "#":
                started = int(line[1:]) >= start_ps
                continue
            if line[0] in "$rR":
                continue
            if line[0] in "bB":
                text, code = line[1:].split()
            else:
                text, code = line[0], line[1:].strip()
            if code not in widths:
                continue
            value = int(text.replace("x", "0").replace("X", "0").replace("z", "0").replace("Z", "0"), 2)
            old = values.get(code)
            values[code] = value
            if old is None or not started:
                continue
            changed = old ^ value
            while changed:
                lowest = changed & -changed
                toggles[code][lowest.bit_length() - 1] += 1
                changed ^= lowest

    span_ns = (end_ps - start_ps) / 1000
    if span_ns <= 0:
        raise IRError(f"{path}: empty window")
    rates = {}
    for code, aliases in names.items():
        for bits in aliases:
            for index, bit in enumerate(bits):
                rates[bit] = toggles[code][index] / span_ns
    return rates


def write_activity(path, rates):
    with open(path, "w") as handle:
        for name, rate in rates.items():
            handle.write(f"{name}\t{rate:.6e}\n")


# Power of each level

def level_libraries(level):
    libraries = [NLDM / "fakeram_256x128.lib"] if level == QUAD else [
        NLDM / "fakeram_256x64.lib", NLDM / "fakeram7_128x64.lib",
        ROOT / "build/flow/maia_quad/abstract/maia_quad_slow.lib"]
    for library in libraries:
        need_file(library, "Liberty view")
    return libraries


def read_power(path):
    rows = {}
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "master", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise IRError(f"{path}: unexpected header {header}")
        for fields in reader:
            if len(fields) != 6:
                raise IRError(f"{path}: cannot read the line {fields}")
            try:
                total = float(fields[5])
            except ValueError:
                raise IRError(f"{path}: no power figure in {fields}")
            if not math.isfinite(total) or total < 0:
                raise IRError(f"{path}: power {total} of {fields[0]}")
            rows[fields[0]] = (fields[1], total)
    if not rows:
        raise IRError(f"{path} lists no instance")
    return rows


def macro_figure(master, liberty_w, workload):
    figure_w = MACRO_MW[master] * 1e-3
    if workload == "shift":
        return max(liberty_w, figure_w * SHIFT_SHARE)
    return figure_w


def scaled_power(rows, workload, partitions=None):
    """Instance power at 1.25 times the workload, macros and partitions set."""
    power, summary = {}, {"cells_w": 0.0, "macros_w": 0.0, "partitions_w": 0.0}
    for name, (master, total) in rows.items():
        if master in MACRO_MW:
            total = macro_figure(master, total, workload)
            summary["macros_w"] += total
        elif master == QUAD:
            if partitions is None or name not in partitions:
                raise IRError(f"no power for the partition {name}")
            total = partitions[name]
            summary["partitions_w"] += total
        else:
            summary["cells_w"] += total
        power[name] = total * SCALE
    summary["total_w"] = sum(summary.values())
    summary["scaled_w"] = summary["total_w"] * SCALE
    return power, summary


def write_instance_power(path, power):
    with open(path, "w") as handle:
        handle.write("instance\tpower_w\n")
        for name, value in power.items():
            handle.write(f"{name}\t{value:.6e}\n")


def level_power(level, workload, odb, sdc, spef, work, timeout, threads, activities=None):
    """One power table for each activity file (func), or one for the level (shift)."""
    folder = work / ("top" if level == TOP else "quad")
    folder.mkdir(parents=True, exist_ok=True)
    settings = dict(IR_ODB=odb, IR_SDC=sdc, IR_SPEF=spef or "", IR_WORKLOAD=workload,
                    IR_LIBS=" ".join(str(path) for path in level_libraries(level)))
    if workload == "shift":
        outputs = {level: folder / "power_shift.tsv"}
        settings.update(IR_OUT=outputs[level], IR_SHIFT_CLOCK="clk" if level == QUAD else "shift_ph0")
    else:
        outputs = {Path(path).stem: folder / f"power_{Path(path).stem}.tsv" for path in activities}
        settings.update(IR_ACTIVITY=" ".join(f"{path} {outputs[Path(path).stem]}" for path in activities))
    for out in outputs.values():
        out.unlink(missing_ok=True)
    openroad(SCRIPTS / "ir_power.tcl", folder / f"power_{workload}.log", timeout, threads, **settings)
    return {name: read_power(need_file(out, "power table")) for name, out in outputs.items()}


# Grid analysis

def write_sources(folder, bumps):
    config = tomllib.loads(need_file(bumps, "bump file").read_text())
    sources = config.get("power", {}).get("sources", {})
    for rail, voltage in zip(RAILS, (SUPPLY_V, 0.0)):
        points = sources.get(rail)
        if not points:
            raise IRError(f"{bumps} gives no sources for {rail}")
        with open(folder / f"{rail}.vsrc", "w") as handle:
            for layer, x, y in points:
                if layer != "M9":
                    raise IRError(f"{bumps}: {rail} source on {layer}; PSM feeds the top layer, M9")
                handle.write(f"{x},{y},{BUMP_SIZE_UM},{voltage}\n")


def grid(level, odb, power, work, timeout, threads, bumps=None):
    """Both rails of one level. A rail that PSM cannot solve leaves its reason in grid_error.txt."""
    folder = work / level
    for name in [f"{rail}{kind}.csv" for rail in RAILS for kind in ("", ".noload")] + ["grid_error.txt"]:
        (folder / name).unlink(missing_ok=True)
    if bumps:
        write_sources(folder, bumps)
    write_instance_power(folder / "power_scaled.tsv", power)
    log_path = folder / "grid.log"
    try:
        openroad(SCRIPTS / "ir_grid.tcl", log_path, timeout, threads, IR_ODB=odb,
                 IR_POWER=folder / "power_scaled.tsv", IR_SUPPLY=SUPPLY_V,
                 IR_SOURCES="1" if bumps else "", IR_OUT_DIR=folder)
    except IRError as error:
        log = log_path.read_text(errors="replace") if log_path.is_file() else ""
        reasons = re.findall(r"^\[ERROR (PSM-\d+)\] (.*)$", log, re.M)
        detail = "; ".join(f"{code} {text}" for code, text in reasons) or str(error)
        unconnected = len(re.findall(r"PSM-0039", log))
        if unconnected:
            detail += f" ({unconnected} instance pins unconnected)"
        (folder / "grid_error.txt").write_text(detail + "\n")


def read_voltages(path):
    nodes = {}
    with open(need_file(path, "voltage file")) as handle:
        reader = csv.DictReader(handle)
        wanted = {"Instance", "Terminal", "X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not wanted <= set(reader.fieldnames):
            raise IRError(f"{path}: unexpected header {reader.fieldnames}")
        for row in reader:
            try:
                node = (float(row["X location"]), float(row["Y location"]), float(row["Voltage"]))
            except (TypeError, ValueError):
                node = None
            if node is None or not all(math.isfinite(value) for value in node):
                raise IRError(f"{path}: cannot read the line {row}")
            nodes[(row["Instance"], row["Terminal"])] = node
    if not nodes:
        raise IRError(f"{path} holds no node")
    return nodes


def rail_drops(folder, rail):
    """Drop at every instance pin, less PSM's own error with no load at all.

    PSM's solution with every instance at zero power is not flat on the thin
    M1 and M2 rails. The solve is linear in the load, so that no-load solution
    is subtracted node by node.
    """
    loaded = read_voltages(folder / f"{rail}.csv")
    idle = read_voltages(folder / f"{rail}.noload.csv")
    if loaded.keys() != idle.keys():
        raise IRError(f"{folder}: {rail}.csv and {rail}.noload.csv list different nodes")
    sign = 1.0 if rail == "VDD" else -1.0
    drops = {key: (x, y, sign * (idle[key][2] - voltage)) for key, (x, y, voltage) in loaded.items()}
    floor = max(abs(idle[key][2] - (SUPPLY_V if rail == "VDD" else 0.0)) for key in idle)
    return drops, floor


def judge(work, supply=SUPPLY_V, limit_pct=LIMIT_PCT):
    """Drops of both levels per rail, and the verdict on their sum.

    Returns the figures and 0 (every rail within the limit), 1 (a rail over
    it) or 2 (a rail that could not be computed).
    """
    limit_v = supply * limit_pct / 100
    figures, status = {}, 0
    for rail in RAILS:
        item, errors = {"limit_pct": limit_pct}, []
        for level in ("top", "quad"):
            try:
                drops, floor = rail_drops(work / level, rail)
            except IRError as error:
                saved = work / level / "grid_error.txt"
                errors.append(f"{level}: {saved.read_text().strip()}" if saved.is_file() else str(error))
                continue
            (name, _), (x, y, worst) = max(drops.items(), key=lambda entry: entry[1][2])
            item[f"{level}_mv"] = 1e3 * worst
            item[f"{level}_worst_at"] = f"{name.replace(chr(92), '')} ({x:.1f}, {y:.1f}) um"
            item[f"{level}_noload_error_mv"] = 1e3 * floor
            if level == "top":
                pins = {}
                for index in range(QUADRANTS):
                    key = (f"u_quad{index}", rail)
                    if key not in drops:
                        raise IRError(f"top {rail}: no node for u_quad{index}")
                    pins[f"u_quad{index}"] = 1e3 * drops[key][2]
                item["top_at_partition_pins_mv"] = pins
        if errors:
            item["error"] = "; ".join(errors)
            status = 2
        else:
            item["sum_mv"] = item["top_mv"] + item["quad_mv"]
            item["sum_pct"] = item["sum_mv"] / 1e3 / supply * 100
            if item["sum_mv"] / 1e3 > limit_v and status == 0:
                status = 1
        figures[rail] = item
    return figures, status


# Maps

def png(path, rows):
    """RGB image from rows of (r, g, b) pixels."""
    height, width = len(rows), len(rows[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                           chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


COLOURS = ((40, 60, 170), (40, 170, 90), (240, 220, 40), (220, 40, 30))
BACKGROUND = (235, 235, 235)
BEYOND = (255, 255, 255)


def colour(fraction):
    """Blue through green and yellow to red, for 0 to 1 of the limit."""
    position = min(max(fraction, 0.0), 1.0) * (len(COLOURS) - 1)
    low = min(int(position), len(COLOURS) - 2)
    share = position - low
    return tuple(round(a + (b - a) * share) for a, b in zip(COLOURS[low], COLOURS[low + 1]))


def ir_map(path, panels, size_um, blocks, scale, limit_v, spread=3):
    """Worst drop at each pixel, one panel a rail, side by side, white beyond the limit.

    A macro or partition is drawn over its whole outline with the drop at its
    supply pin.
    """
    width = math.ceil(size_um[0] * scale)
    height = math.ceil(size_um[1] * scale)
    gap = 4
    rows = [[] for _ in range(height)]
    for index, drops in enumerate(panels):
        worst = [[-1.0] * width for _ in range(height)]
        for (name, _), (_, _, drop) in drops.items():
            if name in blocks:
                x_min, y_min, x_max, y_max = (int(value * scale) for value in blocks[name])
                for row in range(max(0, height - y_max), min(height, height - y_min)):
                    worst[row][x_min:x_max] = [max(drop, 0.0)] * (min(x_max, width) - x_min)
        for x, y, drop in drops.values():
            column = min(width - 1, max(0, int(x * scale)))
            row = min(height - 1, max(0, height - 1 - int(y * scale)))
            worst[row][column] = max(worst[row][column], drop, 0.0)

        # Spread each pin's drop over the empty pixels around it
        for _ in range(spread):
            grown = [line[:] for line in worst]
            for row in range(height):
                for column in range(width):
                    if worst[row][column] >= 0:
                        continue
                    near = [worst[r][c] for r, c in ((row - 1, column), (row + 1, column),
                                                      (row, column - 1), (row, column + 1))
                            if 0 <= r < height and 0 <= c < width]
                    grown[row][column] = max(near)
            worst = grown

        for row in range(height):
            if index:
                rows[row] += [BACKGROUND] * gap
            rows[row] += [BACKGROUND if drop < 0 else BEYOND if drop > limit_v else colour(drop / limit_v)
                          for drop in worst[row]]
    png(path, rows)


# Report

def report_lines(workload, inputs, figures, status, powers, notes, window):
    lines = [f"Static IR, workload {workload}, corner {CORNER}, {SCALE} x workload power",
             f"top {inputs['top']}, partition {inputs['partition']}"]
    if window:
        lines.append(f"activity: RTL overlap window {window[0]:.1f} to {window[1]:.1f} ns ({window[2]} cycles), "
                     "register and named-net activity applied to the netlists (estimate)")
    else:
        lines.append("activity: every scan flop and scan input toggling in half of the 100 MHz phase cycles")
    for level, summary in powers.items():
        lines.append(f"power {level}: {1e3 * summary['total_w']:.2f} mW (cells {1e3 * summary['cells_w']:.2f}, "
                     f"macros {1e3 * summary['macros_w']:.2f}, partitions {1e3 * summary['partitions_w']:.2f}), "
                     f"{1e3 * summary['scaled_w']:.2f} mW at {SCALE} x")
    lines.append("")
    lines.append(f"{'rail':5} {'top mV':>8} {'partition mV':>13} {'sum mV':>8} {'sum %':>7} {'limit %':>8}")

    def shown(item, key, digits=2):
        return f"{item[key]:.{digits}f}" if key in item else "-"

    for rail, item in figures.items():
        lines.append(f"{rail:5} {shown(item, 'top_mv'):>8} {shown(item, 'quad_mv'):>13} {shown(item, 'sum_mv'):>8} "
                     f"{shown(item, 'sum_pct'):>7} {item['limit_pct']:8.1f}")
    for rail, item in figures.items():
        if "top_at_partition_pins_mv" in item:
            pins = ", ".join(f"{name} {value:.2f}" for name, value in item["top_at_partition_pins_mv"].items())
            lines.append(f"{rail} top drop at the partition pins (mV): {pins}")
        for level, title in (("top", "top"), ("quad", "partition")):
            if f"{level}_worst_at" in item:
                lines.append(f"{rail} {title} worst at {item[f'{level}_worst_at']}")
        errors = [f"{level} {item[f'{level}_noload_error_mv']:.2f}" for level in ("top", "quad")
                  if f"{level}_noload_error_mv" in item]
        lines.append(f"{rail} no-load error subtracted, worst (mV): {', '.join(errors) or '-'}")
        if "error" in item:
            lines.append(f"{rail} not computed: {item['error']}")
    lines += [f"note: {note}" for note in notes]
    lines.append({0: "PASS every rail within the limit", 1: "FAIL a rail is over the limit",
                  2: "FAIL a rail could not be computed"}[status])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--workload", choices=("func", "shift"), required=True)
    parser.add_argument("--top-odb", default="build/flow/maia_bisr/11_final.odb")
    parser.add_argument("--top-spef", default="build/flow/maia_bisr/11_final_slow.spef",
                        help="parasitics of the top; without them placement estimates are used")
    parser.add_argument("--quad-odb", default="build/flow/maia_quad/11_final.odb")
    parser.add_argument("--quad-spef", default="build/flow/maia_quad/11_final_slow.spef")
    parser.add_argument("--bumps", default="signoff/maia_bisr.power.toml")
    parser.add_argument("--work", help="folder for the runs (default build/ir/WORKLOAD)")
    parser.add_argument("--maps", default="build/ir", help="folder for the IR maps")
    parser.add_argument("--judge-only", action="store_true", help="judge the voltage files already in --work")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    args = parser.parse_args()

    work = project_path(args.work or f"build/ir/{args.workload}")
    maps = project_path(args.maps)
    notes, powers, window = [], {}, None

    if not args.judge_only:
        for tool in ("openroad", "verilator"):
            if shutil.which(tool) is None:
                raise IRError(f"{tool} is not installed")
        top_odb = need_file(project_path(args.top_odb), "top database")
        quad_odb = need_file(project_path(args.quad_odb), "partition database")
        spefs = {}
        for level, path in ((TOP, args.top_spef), (QUAD, args.quad_spef)):
            spefs[level] = project_path(path) if project_path(path).is_file() else None
            if spefs[level] is None:
                notes.append(f"no parasitics for {level} ({path}); placement estimates used")
        mode = "func" if args.workload == "func" else "shift"
        sdc = {level: need_file(ROOT / f"constraints/{level}_{mode}.sdc", "SDC") for level in (TOP, QUAD)}
        work.mkdir(parents=True, exist_ok=True)
        threads = max(1, args.threads // 2)

        # Power of each level
        if args.workload == "func":
            vcd, start, end, cycles = workload_window(work, args.timeout)
            window = (start, end, cycles)
            end_ps = int(round(end * 1000))
            scopes = {f"quad{index}": (["maia_bisr_tb", "dut", f"u_quad{index}"], ()) for index in range(QUADRANTS)}
            scopes["top"] = (["maia_bisr_tb", "dut"], tuple(f"u_quad{index}" for index in range(QUADRANTS)))
            activities = {}
            for name, (root, skip) in scopes.items():
                flat = work / f"{name}.vcd"
                flatten_vcd(vcd, flat, root, skip, end_ps)
                activities[name] = work / f"{name}.tsv"
                write_activity(activities[name], vcd_activity(flat, int(round(start * 1000)), end_ps))
            tables = level_power(QUAD, "func", quad_odb, sdc[QUAD], spefs[QUAD], work, args.timeout, args.threads,
                                 activities=[activities[f"quad{index}"] for index in range(QUADRANTS)])
            quad_tables = {f"u_quad{index}": tables[f"quad{index}"] for index in range(QUADRANTS)}
            tables = level_power(TOP, "func", top_odb, sdc[TOP], spefs[TOP], work, args.timeout, args.threads,
                                 activities=[activities["top"]])
            top_table = tables["top"]
        else:
            tables = level_power(QUAD, "shift", quad_odb, sdc[QUAD], spefs[QUAD], work, args.timeout, args.threads)
            quad_tables = {f"u_quad{index}": tables[QUAD] for index in range(QUADRANTS)}
            tables = level_power(TOP, "shift", top_odb, sdc[TOP], spefs[TOP], work, args.timeout, args.threads)
            top_table = tables[TOP]

        quad_power = {name: scaled_power(table, args.workload) for name, table in quad_tables.items()}
        partitions = {name: summary["total_w"] for name, (_, summary) in quad_power.items()}
        quadrant = max(partitions, key=partitions.get)
        top_power, top_summary = scaled_power(top_table, args.workload, partitions)
        powers = {TOP: top_summary, f"{QUAD} ({quadrant})": quad_power[quadrant][1]}

        # Both grids side by side
        with ThreadPoolExecutor(2) as pool:
            jobs = [pool.submit(grid, "top", top_odb, top_power, work, args.timeout, threads, project_path(args.bumps)),
                    pool.submit(grid, "quad", quad_odb, quad_power[quadrant][0], work, args.timeout, threads)]
            for job in jobs:
                job.result()
        inputs = {"top": args.top_odb, "partition": args.quad_odb}
        (work / "power.json").write_text(json.dumps({"inputs": inputs, "powers": powers, "notes": notes,
                                                     "window": window}, indent=1))
    else:
        saved = json.loads(need_file(work / "power.json", "power summary").read_text())
        inputs, powers, notes, window = saved["inputs"], saved["powers"], saved["notes"], saved["window"]

    figures, status = judge(work)
    (work / "figures.json").write_text(json.dumps(figures, indent=1))

    # Maps, one panel a rail
    limit_v = SUPPLY_V * LIMIT_PCT / 100
    maps.mkdir(parents=True, exist_ok=True)
    for level, name, scale in (("top", TOP, 1.0), ("quad", QUAD, 2.0)):
        log = need_file(work / level / "grid.log", "grid log").read_text(errors="replace")
        match = re.search(r"^DIE (\S+) (\S+)$", log, re.M)
        if not match:
            raise IRError(f"{work / level / 'grid.log'} gives no die size")
        blocks = {name: tuple(float(value) for value in box)
                  for name, *box in re.findall(r"^BLOCK (\S+) (\S+) (\S+) (\S+) (\S+)$", log, re.M)}
        panels = []
        for rail in RAILS:
            try:
                panels.append(rail_drops(work / level, rail)[0])
            except IRError:
                panels.append({})
        ir_map(maps / f"{name}_{args.workload}.png", panels, (float(match.group(1)), float(match.group(2))),
               blocks, scale, limit_v)

    lines = report_lines(args.workload, inputs, figures, status, powers, notes, window)
    (work / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except IRError as error:
        print(f"FAIL {error}")
        sys.exit(2)
