#!/usr/bin/env python3
"""Static IR drop of both levels at a multiple (1.25 by default) of the power of a workload."""

import argparse
import csv
import functools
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
NOLOAD_LIMIT_V = 1e-4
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


def workload_window(work, timeout, threads, from_reset=False):
    """RTL run of the workload bench, then its overlap window dumped to a VCD.

    With from_reset the dump starts at time 0, as a gate-level replay of a
    partition needs its inputs from reset on.
    """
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
               "--top-module", bench["top"], "-Mdir", str(sim / "obj"), "-j", str(threads),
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
    log = run([str(binary), *plusargs, f"+ir_from_ns={0 if from_reset else start}", f"+ir_to_ns={end}"],
              sim / "window.log", timeout)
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


# Gate-level activity of the partition

def port_changes(vcd, ports, end_ps):
    """Values of the partition's inputs in a flat VCD: the first value and every change, as (ps, port, bits)."""
    codes, changes, time = {}, [], 0
    with open(vcd) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "$var" and fields[4] in ports and ports[fields[4]][0] == "input":
                if int(fields[2]) != ports[fields[4]][1]:
                    raise IRError(f"{vcd}: {fields[4]} is {fields[2]} bits wide, the netlist has {ports[fields[4]][1]}")
                codes[fields[3]] = fields[4]
            elif fields and fields[0] == "$enddefinitions":
                break
        missing = sorted(set(name for name, (direction, _) in ports.items() if direction == "input")
                         - set(codes.values()))
        if missing:
            raise IRError(f"{vcd} has no values for the inputs {', '.join(missing)}")
        for line in handle:
            if line[0] == "#":
                time = int(line[1:])
                if time > end_ps:
                    break
                continue
            if line[0] in "$rR":
                continue
            if line[0] in "bB":
                bits, code = line[1:].split()
            else:
                bits, code = line[0], line[1:].strip()
            if code in codes:
                name = codes[code]
                fill = "0" if bits[0] in "01" else bits[0]
                changes.append((time, name, bits.lower().rjust(ports[name][1], fill)))
    return changes


def gate_bench(ports, changes, from_ps, to_ps, vcd):
    """Replay of the partition's inputs on its netlist, its own nets dumped over the window."""
    lines = ["`timescale 1ps/1ps", "module ir_gate_bench;"]
    for name, (direction, width) in ports.items():
        bus = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {bus}{name};")
    lines.append("  maia_quad dut (" + ", ".join(f".{name}({name})" for name in ports) + ");")
    lines += ["", "  initial begin", f"    #{from_ps};", f'    $dumpfile("{vcd}");', "    $dumpvars(1, dut);",
              f"    #{to_ps - from_ps};", "    $dumpflush;", '    $display("IR_GATE_WINDOW %0t", $time);',
              "    $finish;", "  end", "", "  initial begin"]
    now = 0
    for time, name, bits in changes:
        if time > now:
            lines.append(f"    #{time - now};")
            now = time
        lines.append(f"    {name} = {ports[name][1]}'b{bits};")
    lines += ["  end", "endmodule", ""]
    return "\n".join(lines)


def compare_outputs(name, ports, rates, reference, span_ns):
    """Every output must toggle exactly as often in the gate-level run as in the RTL run.

    scan_out is left out, since the RTL ties it off and the chains exist only
    in the netlist.
    """
    for port, (direction, width) in ports.items():
        if direction != "output" or port == "scan_out":
            continue
        for bit in [port] if width == 1 else [f"{port}[{index}]" for index in range(width)]:
            if bit not in rates or bit not in reference:
                raise IRError(f"{name}: no toggles of the output {bit} to compare")
            if abs(rates[bit] - reference[bit]) * span_ns > 0.5:
                raise IRError(f"{name}: the gate-level run departs from the RTL run at the output {bit} "
                              f"({rates[bit]:.4f} against {reference[bit]:.4f} toggles per ns)")


def gate_activity(work, netlist, flats, start_ps, end_ps, timeout, threads):
    """Gate-level run of the routed partition for each quadrant, its inputs replayed from the RTL run.

    Returns a table of toggle rates over the window for each quadrant, by net
    name. The outputs must toggle as often as in the RTL run.
    """
    import scan_sim

    folder = work / "gate"
    folder.mkdir(parents=True, exist_ok=True)
    text, _ = scan_sim.simulation_netlist(need_file(netlist, "partition netlist").read_text())
    ports = scan_sim.module_ports(text, QUAD)
    defined = set(scan_sim.split_modules(text))
    types = scan_sim.cell_types(text)
    macros = sorted(kind for kind in types - defined if (scan_sim.MACRO_DIR / f"{kind}.sv").is_file())
    (folder / "design.v").write_text("`timescale 1ns/1ps\n" + text)
    (folder / "cells.v").write_text(scan_sim.cell_models(types - set(macros), defined))

    jobs, vcds = [], {}
    for name, flat in flats.items():
        vcds[name] = folder / f"{name}.vcd"
        vcds[name].unlink(missing_ok=True)
        (folder / f"{name}_bench.v").write_text(
            gate_bench(ports, port_changes(flat, ports, end_ps), start_ps, end_ps, vcds[name]))
        sources = [folder / f"{name}_bench.v", folder / "design.v", folder / "cells.v"]
        sources += [scan_sim.MACRO_DIR / f"{macro}.sv" for macro in macros]
        jobs.append((name, ["iverilog", "-g2012", "-s", "ir_gate_bench", "-o", str(folder / f"{name}.vvp"),
                            *map(str, sources)]))

    def simulate(job):
        name, compile_command = job
        run(compile_command, folder / f"{name}_compile.log", timeout)
        log = run(["vvp", "-n", str(folder / f"{name}.vvp")], folder / f"{name}_sim.log", timeout)
        if "IR_GATE_WINDOW" not in log or not vcds[name].is_file():
            raise IRError(f"the gate-level run of {name} wrote no {vcds[name]}")

    with ThreadPoolExecutor(max(1, threads)) as pool:
        list(pool.map(simulate, jobs))

    tables = {}
    for name, flat in flats.items():
        rates = vcd_activity(vcds[name], start_ps, end_ps)
        compare_outputs(name, ports, rates, vcd_activity(flat, start_ps, end_ps), (end_ps - start_ps) / 1000)
        tables[name] = folder / f"{name}.tsv"
        write_activity(tables[name], {net.lstrip("\\"): rate for net, rate in rates.items()})
    return tables


# Power of each level

def level_libraries(level, view):
    libraries = [NLDM / "fakeram_256x128.lib"] if level == QUAD else [
        NLDM / "fakeram_256x64.lib", NLDM / "fakeram7_128x64.lib", view]
    for library in libraries:
        need_file(library, "Liberty view")
    return libraries


def clock_pins(text):
    """Names of the pins that a Liberty view marks as clocks."""
    return re.findall(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{[^{}]*?\bclock\s*:\s*true\s*;', text)


def partition_view(source, loads, target):
    """Copy of the partition's Liberty view with each clock pin's load as the partition's netlist has it.

    The abstract gives its clock pin the capacitance of the whole clock tree
    inside (1188 fF against 3.3 fF on the clk net), so the top's clock driver
    would be charged with switching that the partition's own clock buffers
    do. That charge is in the partition's power already.
    """
    text = need_file(source, "partition view").read_text()
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)", text):
        raise IRError(f"{source}: capacitance is not in fF")
    for pin in clock_pins(text):
        if pin not in loads:
            raise IRError(f"no load figure for the partition's clock port {pin}")
        pattern = re.compile(r'(pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{[^{}]*?\bcapacitance\s*:\s*)[^;]+;')
        text, count = pattern.subn(lambda match: f"{match.group(1)}{loads[pin] * 1e15:.4f};", text, count=1)
        if count != 1:
            raise IRError(f"{source}: no capacitance on the clock pin {pin}")
    Path(target).write_text(text)
    return Path(target)


def read_port_loads(path):
    loads = {}
    for line in need_file(path, "port loads").read_text().splitlines():
        fields = line.split("\t")
        try:
            loads[fields[0]] = float(fields[1])
        except (IndexError, ValueError):
            raise IRError(f"{path}: cannot read the line {line!r}")
    return loads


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


def scaled_power(rows, workload, partitions=None, scale=SCALE):
    """Instance power at a multiple of the workload, macros and partitions set."""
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
        power[name] = total * scale
    summary["total_w"] = sum(summary.values())
    summary["scaled_w"] = summary["total_w"] * scale
    return power, summary


def write_instance_power(path, power):
    with open(path, "w") as handle:
        handle.write("instance\tpower_w\n")
        for name, value in power.items():
            handle.write(f"{name}\t{value:.6e}\n")


def level_power(level, workload, odb, sdc, spef, work, timeout, threads, view, activities=None):
    """One power table for each activity file (func), or one for the level (shift).

    The partition's run also measures the load on its clock ports and puts it
    into a copy of the partition's view (view), quad/maia_quad_ir.lib, which
    the top's run then reads as its view.
    """
    folder = work / ("top" if level == TOP else "quad")
    folder.mkdir(parents=True, exist_ok=True)
    settings = dict(IR_ODB=odb, IR_SDC=sdc, IR_SPEF=spef or "", IR_WORKLOAD=workload,
                    IR_LIBS=" ".join(str(path) for path in level_libraries(level, view)))
    if level == QUAD:
        ports = clock_pins(need_file(view, "partition view").read_text())
        settings.update(IR_CLOCK_PORTS=" ".join(ports), IR_PORT_LOADS=folder / "clock_loads.tsv")
        (folder / "clock_loads.tsv").unlink(missing_ok=True)
    if workload == "shift":
        outputs = {level: folder / "power_shift.tsv"}
        settings.update(IR_OUT=outputs[level], IR_SHIFT_CLOCK="clk" if level == QUAD else "shift_ph0")
    else:
        outputs = {Path(path).stem: folder / f"power_{Path(path).stem}.tsv" for path in activities}
        settings.update(IR_ACTIVITY=" ".join(f"{path} {outputs[Path(path).stem]}" for path in activities))
    for out in outputs.values():
        out.unlink(missing_ok=True)
    openroad(SCRIPTS / "ir_power.tcl", folder / f"power_{workload}.log", timeout, threads, **settings)
    tables = {name: read_power(need_file(out, "power table")) for name, out in outputs.items()}
    if level == QUAD:
        loads = read_port_loads(folder / "clock_loads.tsv")
        partition_view(view, loads, folder / "maia_quad_ir.lib")
    return tables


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


@functools.lru_cache(maxsize=8)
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


def nominal(rail, supply=SUPPLY_V):
    return supply if rail == "VDD" else 0.0


def noload_check(folder, rail, supply=SUPPLY_V):
    """Worst deviation of the no-load solution, which must be flat.

    A resistive grid without load has no drop. A deviation points at the
    analysis (a hidden load, a stray source, a piece of rail that hangs on a
    near-open path), so the rail is not judged at all.
    """
    idle = read_voltages(folder / f"{rail}.noload.csv")
    (name, _), (x, y, voltage) = max(idle.items(), key=lambda entry: abs(entry[1][2] - nominal(rail, supply)))
    worst = abs(voltage - nominal(rail, supply))
    if worst >= NOLOAD_LIMIT_V:
        raise IRError(f"no-load solution is off by {1e3 * worst:.3f} mV at {name.replace(chr(92), '')} "
                      f"({x:.1f}, {y:.1f}) um, at most {1e3 * NOLOAD_LIMIT_V:.1f} mV")
    return worst


def rail_drops(folder, rail, supply=SUPPLY_V):
    """Drop at every instance pin."""
    loaded = read_voltages(folder / f"{rail}.csv")
    sign = 1.0 if rail == "VDD" else -1.0
    return {key: (x, y, sign * (nominal(rail, supply) - voltage)) for key, (x, y, voltage) in loaded.items()}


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
                floor = noload_check(work / level, rail, supply)
                drops = rail_drops(work / level, rail, supply)
            except IRError as error:
                saved = work / level / "grid_error.txt"
                errors.append(f"{level}: {saved.read_text().strip() if saved.is_file() else error}")
                continue
            (name, _), (x, y, worst) = max(drops.items(), key=lambda entry: entry[1][2])
            item[f"{level}_mv"] = 1e3 * worst
            item[f"{level}_worst_at"] = f"{name.replace(chr(92), '')} ({x:.1f}, {y:.1f}) um"
            item[f"{level}_noload_mv"] = 1e3 * floor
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

GLYPHS = {
    " ": (0, 0, 0, 0, 0, 0, 0), ".": (0, 0, 0, 0, 0, 12, 12), ",": (0, 0, 0, 0, 12, 4, 8),
    ":": (0, 12, 12, 0, 12, 12, 0), "-": (0, 0, 0, 31, 0, 0, 0), "_": (0, 0, 0, 0, 0, 0, 31),
    "(": (2, 4, 8, 8, 8, 4, 2), ")": (8, 4, 2, 2, 2, 4, 8), "[": (14, 8, 8, 8, 8, 8, 14),
    "]": (14, 2, 2, 2, 2, 2, 14), "%": (24, 25, 2, 4, 8, 19, 3), "/": (0, 1, 2, 4, 8, 16, 0),
    "=": (0, 0, 31, 0, 31, 0, 0), "+": (0, 4, 4, 31, 4, 4, 0), "<": (2, 4, 8, 16, 8, 4, 2),
    ">": (8, 4, 2, 1, 2, 4, 8),
    "0": (14, 17, 19, 21, 25, 17, 14), "1": (4, 12, 4, 4, 4, 4, 14), "2": (14, 17, 1, 2, 4, 8, 31),
    "3": (31, 2, 4, 2, 1, 17, 14), "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14), "7": (31, 1, 2, 4, 8, 8, 8), "8": (14, 17, 17, 14, 17, 17, 14),
    "9": (14, 17, 17, 15, 1, 2, 12),
    "A": (14, 17, 17, 31, 17, 17, 17), "B": (30, 17, 17, 30, 17, 17, 30), "C": (14, 17, 16, 16, 16, 17, 14),
    "D": (28, 18, 17, 17, 17, 18, 28), "E": (31, 16, 16, 30, 16, 16, 31), "F": (31, 16, 16, 30, 16, 16, 16),
    "G": (14, 17, 16, 23, 17, 17, 15), "H": (17, 17, 17, 31, 17, 17, 17), "I": (14, 4, 4, 4, 4, 4, 14),
    "J": (7, 2, 2, 2, 2, 18, 12), "K": (17, 18, 20, 24, 20, 18, 17), "L": (16, 16, 16, 16, 16, 16, 31),
    "M": (17, 27, 21, 21, 17, 17, 17), "N": (17, 17, 25, 21, 19, 17, 17), "O": (14, 17, 17, 17, 17, 17, 14),
    "P": (30, 17, 17, 30, 16, 16, 16), "Q": (14, 17, 17, 17, 21, 18, 13), "R": (30, 17, 17, 30, 20, 18, 17),
    "S": (15, 16, 16, 14, 1, 1, 30), "T": (31, 4, 4, 4, 4, 4, 4), "U": (17, 17, 17, 17, 17, 17, 14),
    "V": (17, 17, 17, 17, 17, 10, 4), "W": (17, 17, 17, 21, 21, 21, 10), "X": (17, 17, 10, 4, 10, 17, 17),
    "Y": (17, 17, 17, 10, 4, 4, 4), "Z": (31, 1, 2, 4, 8, 16, 31),
    "a": (0, 0, 14, 1, 15, 17, 15), "b": (16, 16, 22, 25, 17, 17, 30), "c": (0, 0, 14, 16, 16, 17, 14),
    "d": (1, 1, 13, 19, 17, 17, 15), "e": (0, 0, 14, 17, 31, 16, 14), "f": (6, 9, 8, 28, 8, 8, 8),
    "g": (0, 15, 17, 17, 15, 1, 14), "h": (16, 16, 22, 25, 17, 17, 17), "i": (4, 0, 12, 4, 4, 4, 14),
    "j": (2, 0, 6, 2, 2, 18, 12), "k": (16, 16, 18, 20, 24, 20, 18), "l": (12, 4, 4, 4, 4, 4, 14),
    "m": (0, 0, 26, 21, 21, 17, 17), "n": (0, 0, 22, 25, 17, 17, 17), "o": (0, 0, 14, 17, 17, 17, 14),
    "p": (0, 0, 30, 17, 30, 16, 16), "q": (0, 0, 13, 19, 15, 1, 1), "r": (0, 0, 22, 25, 16, 16, 16),
    "s": (0, 0, 14, 16, 14, 1, 30), "t": (8, 8, 28, 8, 8, 9, 6), "u": (0, 0, 17, 17, 17, 19, 13),
    "v": (0, 0, 17, 17, 17, 10, 4), "w": (0, 0, 17, 17, 21, 21, 10), "x": (0, 0, 17, 10, 4, 10, 17),
    "y": (0, 0, 17, 17, 15, 1, 14), "z": (0, 0, 31, 2, 4, 8, 31),
}
COLOURS = ((40, 60, 170), (40, 160, 200), (40, 170, 90), (240, 220, 40), (220, 40, 30))
BACKGROUND = (225, 225, 225)
PAPER = (255, 255, 255)
INK = (20, 20, 20)
OUTLINE = (90, 90, 90)
PHYSICAL = ("FILLER", "TAP", "PHY_", "DECAP")


class Canvas:
    def __init__(self, width, height, fill=PAPER):
        self.width, self.height = width, height
        self.pixels = bytearray(bytes(fill) * (width * height))

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = 3 * (y * self.width + x)
            self.pixels[offset:offset + 3] = bytes(rgb)

    def rect(self, x0, y0, x1, y1, rgb):
        x0, x1 = max(0, x0), min(self.width, x1)
        for y in range(max(0, y0), min(self.height, y1)):
            offset = 3 * (y * self.width + x0)
            self.pixels[offset:offset + 3 * (x1 - x0)] = bytes(rgb) * max(0, x1 - x0)

    def frame(self, x0, y0, x1, y1, rgb):
        self.rect(x0, y0, x1, y0 + 1, rgb)
        self.rect(x0, y1 - 1, x1, y1, rgb)
        self.rect(x0, y0, x0 + 1, y1, rgb)
        self.rect(x1 - 1, y0, x1, y1, rgb)

    def text(self, x, y, string, rgb=INK, size=2, advance=6):
        for index, char in enumerate(string):
            left = x + round(index * advance * size)
            for row, bits in enumerate(GLYPHS.get(char, GLYPHS["_"])):
                for column in range(5):
                    if bits >> (4 - column) & 1:
                        self.rect(left + column * size, y + row * size, left + (column + 1) * size,
                                  y + (row + 1) * size, rgb)

    def ring(self, x, y, radius, rgb):
        for step in range(72):
            angle = step * math.pi / 36
            for width in (0, 1):
                self.put(round(x + (radius + width) * math.cos(angle)), round(y + (radius + width) * math.sin(angle)),
                         rgb)

    def disc(self, x, y, radius, rgb):
        for dy in range(-radius, radius + 1):
            half = math.isqrt(radius * radius - dy * dy)
            self.rect(x - half, y + dy, x + half + 1, y + dy + 1, rgb)

    def save(self, path):
        png(path, self.width, self.height, self.pixels)


def png(path, width, height, pixels):
    """RGB image from packed rows of pixels."""
    stride = 3 * width
    raw = b"".join(b"\x00" + bytes(pixels[row * stride:(row + 1) * stride]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                           chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(fraction):
    """Blue through cyan, green and yellow to red, for 0 to 1 of the scale."""
    position = min(max(fraction, 0.0), 1.0) * (len(COLOURS) - 1)
    low = min(int(position), len(COLOURS) - 2)
    share = position - low
    return tuple(round(a + (b - a) * share) for a, b in zip(COLOURS[low], COLOURS[low + 1]))


def scale_top(worst_mv):
    """Upper end of the colour scale and its tick step, in mV."""
    for step in (0.1, 0.2, 0.5, 1.0, 2.0, 2.5, 5.0, 10.0, 20.0, 50.0):
        if worst_mv <= 6 * step:
            return max(step, math.ceil(worst_mv / step) * step), step
    return math.ceil(worst_mv / 100.0) * 100.0, 100.0


def worst_places(drops, count=3, apart_um=10.0):
    """Worst logic cells or blocks, at least apart_um from each other."""
    chosen = []
    for (name, _), (x, y, drop) in sorted(drops.items(), key=lambda entry: -entry[1][2]):
        if name.startswith(PHYSICAL):
            continue
        if all(math.hypot(x - other[1], y - other[2]) >= apart_um for other in chosen):
            chosen.append((name.replace("\\", ""), x, y, drop))
            if len(chosen) == count:
                break
    return chosen


def heat(drops, size_um, blocks, scale, spread=3):
    """Worst drop in mV at each pixel, -1 where there is no pin.

    A macro or partition is drawn over its whole outline with the drop at its
    supply pin.
    """
    width = math.ceil(size_um[0] * scale)
    height = math.ceil(size_um[1] * scale)
    worst = [[-1.0] * width for _ in range(height)]
    for (name, _), (_, _, drop) in drops.items():
        if name in blocks:
            x_min, y_min, x_max, y_max = (int(value * scale) for value in blocks[name])
            for row in range(max(0, height - y_max), min(height, height - y_min)):
                worst[row][x_min:x_max] = [1e3 * max(drop, 0.0)] * (min(x_max, width) - x_min)
    for x, y, drop in drops.values():
        column = min(width - 1, max(0, int(x * scale)))
        row = min(height - 1, max(0, height - 1 - int(y * scale)))
        worst[row][column] = max(worst[row][column], 1e3 * drop, 0.0)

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
    return worst


def ir_map(path, title, panels, size_um, blocks, stacked, width_px=800):
    """IR map of both rails of one level, with a colour scale in mV and the worst cells marked.

    panels is a list of (rail, drops); a rail without drops is drawn grey.
    """
    margin, gap, line = 10, 14, 18
    columns = 1 if stacked else len(panels)
    scale = (width_px - 2 * margin - (columns - 1) * gap) / columns / size_um[0]
    panel_w, panel_h = math.ceil(size_um[0] * scale), math.ceil(size_um[1] * scale)
    worst_mv = max([1e3 * drop for _, drops in panels for _, _, drop in drops.values()] + [0.0])
    top_mv, step = scale_top(worst_mv)
    marks = [(rail, worst_places(drops, apart_um=30 / scale)) for rail, drops in panels]

    rows_of_panels = len(panels) if stacked else 1
    legend_lines = 1 + sum(len(places) for _, places in marks)
    height = (margin + line + 6 + rows_of_panels * (line + panel_h + 8) + 20 + line + 8 +
              legend_lines * line + margin)
    canvas = Canvas(width_px, height)
    canvas.text(margin, margin, title)
    top = margin + line + 6

    for index, (rail, drops) in enumerate(panels):
        left = margin if stacked else margin + index * (panel_w + gap)
        y0 = top + (index * (line + panel_h + 8) if stacked else 0)
        places = dict(marks)[rail]
        label = f"{rail}  worst {1e3 * max(drop for _, _, drop in drops.values()):.2f} mV" if drops else \
            f"{rail}  not computed"
        canvas.text(left, y0, label)
        y0 += line
        canvas.rect(left, y0, left + panel_w, y0 + panel_h, BACKGROUND)
        if drops:
            for row, values in enumerate(heat(drops, size_um, blocks, scale)):
                for column, value in enumerate(values[:panel_w]):
                    if value >= 0:
                        canvas.put(left + column, y0 + row, colour(value / top_mv))
        for x_min, y_min, x_max, y_max in blocks.values():
            canvas.frame(left + int(x_min * scale), y0 + panel_h - int(y_max * scale),
                         left + int(x_max * scale) + 1, y0 + panel_h - int(y_min * scale) + 1, OUTLINE)
        canvas.frame(left - 1, y0 - 1, left + panel_w + 1, y0 + panel_h + 1, INK)
        for number, (name, x, y, drop) in enumerate(places, 1):
            px, py = left + round(x * scale), y0 + panel_h - round(y * scale)
            canvas.disc(px, py, 5, colour(1e3 * drop / top_mv))
            canvas.ring(px, py, 6, INK)
            canvas.ring(px, py, 8, PAPER)
            tx = min(px + 10, left + panel_w - 14)
            ty = min(max(py - 7, y0), y0 + panel_h - 14)
            canvas.rect(tx - 1, ty - 1, tx + 12, ty + 15, PAPER)
            canvas.text(tx, ty, str(number))

    # Colour scale
    y0 = top + (rows_of_panels * (line + panel_h + 8))
    bar_w = width_px - 2 * margin - 60
    for column in range(bar_w):
        canvas.rect(margin + column, y0, margin + column + 1, y0 + 12, colour(column / (bar_w - 1)))
    canvas.frame(margin - 1, y0 - 1, margin + bar_w + 1, y0 + 13, INK)
    ticks = round(top_mv / step)
    for tick in range(ticks + 1):
        x = margin + round(tick / ticks * (bar_w - 1))
        canvas.rect(x, y0 + 12, x + 1, y0 + 17, INK)
        label = f"{tick * step:g}"
        canvas.text(min(max(margin, x - 6 * len(label) + 6), width_px - margin - 12 * len(label)), y0 + 19,
                    label, size=1 if len(label) * 12 > bar_w / (ticks + 1) else 2)
    canvas.text(margin + bar_w + 8, y0, "mV")

    # Worst cells, 11 px a character to fit the longer names
    y0 += 20 + line + 8
    canvas.text(margin, y0, "worst cells: drop mV, (x, y) um, instance", advance=5.5)
    for rail, places in marks:
        for number, (name, x, y, drop) in enumerate(places, 1):
            entry = f"{rail} {number} {drop * 1e3:5.2f} ({x:.0f},{y:.0f}) {name}"
            room = (width_px - 2 * margin) // 11
            y0 += line
            canvas.text(margin, y0, entry if len(entry) <= room else entry[:room - 2] + "..", advance=5.5)
    canvas.save(path)


# Report

def report_lines(workload, inputs, figures, status, powers, notes, window, scale=SCALE, partition_activity="rtl"):
    lines = [f"Static IR, workload {workload}, corner {CORNER}, {scale} x workload power",
             f"top {inputs['top']}, partition {inputs['partition']}"]
    if window:
        source = ("partition from a gate-level run of its routed netlist, top from register and named-net activity"
                  if partition_activity == "gate" else "register and named-net activity applied to the netlists")
        lines.append(f"activity: RTL overlap window {window[0]:.1f} to {window[1]:.1f} ns ({window[2]} cycles), "
                     f"{source} (estimate)")
    else:
        lines.append("activity: every scan flop and scan input toggling in half of the 100 MHz phase cycles")
    for level, summary in powers.items():
        lines.append(f"power {level}: {1e3 * summary['total_w']:.2f} mW (cells {1e3 * summary['cells_w']:.2f}, "
                     f"macros {1e3 * summary['macros_w']:.2f}, partitions {1e3 * summary['partitions_w']:.2f}), "
                     f"{1e3 * summary['scaled_w']:.2f} mW at {scale} x")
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
        flat = [f"{level} {item[f'{level}_noload_mv']:.6f}" for level in ("top", "quad")
                if f"{level}_noload_mv" in item]
        lines.append(f"{rail} no-load solution, worst deviation (mV): {', '.join(flat) or '-'}")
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
    parser.add_argument("--partition-activity", choices=("rtl", "gate"), default="gate",
                        help="func activity of the partition: RTL names set on its netlist, or a gate-level run of "
                             "its routed netlist with its inputs from the RTL run")
    parser.add_argument("--partition-netlist", default="build/flow/maia_quad/11_final.v")
    parser.add_argument("--partition-view", default="build/flow/maia_quad/abstract/maia_quad_slow.lib",
                        help="the partition's Liberty view for the top's power")
    parser.add_argument("--scale", type=float, default=SCALE, help="multiple of the workload's power (default 1.25)")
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
        tools = ("openroad", "verilator") + (("iverilog", "vvp") if args.partition_activity == "gate" else ())
        for tool in tools:
            if shutil.which(tool) is None:
                raise IRError(f"{tool} is not installed")
        top_odb = need_file(project_path(args.top_odb), "top database")
        quad_odb = need_file(project_path(args.quad_odb), "partition database")
        quad_view = need_file(project_path(args.partition_view), "partition view")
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
            gate = args.partition_activity == "gate"
            vcd, start, end, cycles = workload_window(work, args.timeout, args.threads, from_reset=gate)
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
            quadrants = [f"quad{index}" for index in range(QUADRANTS)]
            if gate:
                flats = {name: work / f"{name}.vcd" for name in quadrants}
                activities.update(gate_activity(work, project_path(args.partition_netlist), flats,
                                                int(round(start * 1000)), end_ps, args.timeout, args.threads))
            tables = level_power(QUAD, "func", quad_odb, sdc[QUAD], spefs[QUAD], work, args.timeout, args.threads,
                                 quad_view, activities=[activities[name] for name in quadrants])
            quad_tables = {f"u_quad{index}": tables[f"quad{index}"] for index in range(QUADRANTS)}
            tables = level_power(TOP, "func", top_odb, sdc[TOP], spefs[TOP], work, args.timeout, args.threads,
                                 work / "quad" / "maia_quad_ir.lib", activities=[activities["top"]])
            top_table = tables["top"]
        else:
            tables = level_power(QUAD, "shift", quad_odb, sdc[QUAD], spefs[QUAD], work, args.timeout, args.threads,
                                 quad_view)
            quad_tables = {f"u_quad{index}": tables[QUAD] for index in range(QUADRANTS)}
            tables = level_power(TOP, "shift", top_odb, sdc[TOP], spefs[TOP], work, args.timeout, args.threads,
                                 work / "quad" / "maia_quad_ir.lib")
            top_table = tables[TOP]

        quad_power = {name: scaled_power(table, args.workload, scale=args.scale) for name, table in quad_tables.items()}
        partitions = {name: summary["total_w"] for name, (_, summary) in quad_power.items()}
        quadrant = max(partitions, key=partitions.get)
        top_power, top_summary = scaled_power(top_table, args.workload, partitions, args.scale)
        powers = {TOP: top_summary, f"{QUAD} ({quadrant})": quad_power[quadrant][1]}

        # Both grids side by side
        with ThreadPoolExecutor(2) as pool:
            jobs = [pool.submit(grid, "top", top_odb, top_power, work, args.timeout, threads, project_path(args.bumps)),
                    pool.submit(grid, "quad", quad_odb, quad_power[quadrant][0], work, args.timeout, threads)]
            for job in jobs:
                job.result()
        inputs = {"top": args.top_odb, "partition": args.quad_odb}
        scale = args.scale
        partition_activity = args.partition_activity if args.workload == "func" else "rtl"
        (work / "power.json").write_text(json.dumps({"inputs": inputs, "powers": powers, "notes": notes,
                                                     "window": window, "scale": scale,
                                                     "partition_activity": partition_activity}, indent=1))
    else:
        saved = json.loads(need_file(work / "power.json", "power summary").read_text())
        inputs, powers, notes, window = saved["inputs"], saved["powers"], saved["notes"], saved["window"]
        scale = saved.get("scale", SCALE)
        partition_activity = saved.get("partition_activity", "rtl")

    figures, status = judge(work)
    (work / "figures.json").write_text(json.dumps(figures, indent=1))

    # Maps, one panel a rail
    maps.mkdir(parents=True, exist_ok=True)
    for level, name, stacked in (("top", TOP, True), ("quad", QUAD, False)):
        log = need_file(work / level / "grid.log", "grid log").read_text(errors="replace")
        match = re.search(r"^DIE (\S+) (\S+)$", log, re.M)
        if not match:
            raise IRError(f"{work / level / 'grid.log'} gives no die size")
        blocks = {name: tuple(float(value) for value in box)
                  for name, *box in re.findall(r"^BLOCK (\S+) (\S+) (\S+) (\S+) (\S+)$", log, re.M)}
        panels = []
        for rail in RAILS:
            try:
                noload_check(work / level, rail)
                panels.append((rail, rail_drops(work / level, rail)))
            except IRError:
                panels.append((rail, {}))
        title = f"{name}  {args.workload} at {scale:g} x  static IR  SS 0.63 V"
        ir_map(maps / f"{name}_{args.workload}.png", title, panels, (float(match.group(1)), float(match.group(2))),
               blocks, stacked)

    lines = report_lines(args.workload, inputs, figures, status, powers, notes, window, scale, partition_activity)
    (work / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except IRError as error:
        print(f"FAIL {error}")
        sys.exit(2)
