#!/usr/bin/env python3
"""Scan shift simulation of a stitched level, with Icarus Verilog."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_DIR = FLOW_HOME / "platforms/asap7/verilog/stdcell"
MACRO_DIR = ROOT / "tb/models"

# Test-mode clocking of each level: clk period in ns and clk edges a shift
TIMING = {
    "maia_quad": {"period": 10.0, "edges": 1},
    "maia_bisr": {"period": 2.5, "edges": 4},
}

# Shift cycles beyond the longest chain. Every chain then shows at least this
# many bits that have passed through all of its flops, before and after capture.
MARGIN = 48


class ScanError(Exception):
    pass


def read_chains(path, offset=0):
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or not fields[0].isdigit():
            continue
        if len(fields) < 7:
            raise ScanError(f"{path}: cannot read the line '{line}'")
        index, length, parity = int(fields[0]), int(fields[1]), int(fields[2])
        if parity != length % 2:
            raise ScanError(f"{path}: chain {index} has length {length} but parity {parity}")
        chains[index + offset] = {"length": length, "parity": parity}
    if sorted(chains) != list(range(offset, offset + 8)):
        raise ScanError(f"{path}: expected chains 0 to 7, found {sorted(c - offset for c in chains)}")
    return chains


def split_modules(text):
    return {m.group(1): m.group(0)
            for m in re.finditer(r"^\s*module\s+(\w+).*?^\s*endmodule\b", text, re.S | re.M)}


def module_ports(netlist_text, name):
    body = split_modules(netlist_text).get(name)
    if body is None:
        raise ScanError(f"module {name} is not in the netlist")
    ports = {}
    for direction, msb, port in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", body, re.M):
        ports[port] = (direction, int(msb) + 1 if msb else 1)
    return ports


def cell_types(netlist_text):
    return set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?[^\s(]+\s*\(", netlist_text, re.M)) - {"module"}


def cell_models(types, defined):
    """Platform models of the cells, renamed for each threshold voltage.

    The platform ships RVT models only, and the LVT and SLVT cells are
    logically the same. Flop outputs get a 10 ps delay, because in zero delay
    a flop behind a clock gate can race its predecessor in the chain.
    """
    library = {}
    primitives = {}
    for path in sorted(CELL_DIR.glob("asap7sc7p5t_*.v")) + [CELL_DIR / "empty.v"]:
        text = path.read_text()
        library.update(split_modules(text))
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))

    output = ["`timescale 1ns/10ps"] + list(primitives.values())
    missing = []
    for cell in sorted(types - defined):
        base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", cell)
        if base not in library:
            missing.append(cell)
            continue
        text = re.sub(r"^(\s*module\s+)\w+", lambda m: m.group(1) + cell, library[base], count=1, flags=re.M)
        if re.match(r"(S?DFF|SDF)", cell):
            text = re.sub(r"\bbuf\s*\((QN?),", r"buf #0.01 (\1,", text)
        output.append("`celldefine\n" + text + "\n`endcelldefine")
    if missing:
        raise ScanError(f"no simulation model for {', '.join(missing)}")
    return "\n\n".join(output) + "\n"


def bench(design, ports, timing, cycles, stimulus_file, trace_file):
    width = ports["scan_in"][1]
    lines = ["`timescale 1ns/1ps", "module scan_bench;", ""]
    connections = []
    for port, (direction, size) in sorted(ports.items()):
        vector = f"[{size - 1}:0] " if size > 1 else ""
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{port};")
        connections.append(f"    .{port}({port})")
    lines += [
        f"  reg [{width}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer trace;",
        "",
        f"  {design} u_dut (",
        ",\n".join(connections),
        "  );",
        "",
        f"  always #{timing['period'] / 2:g} clk = ~clk;",
        "",
        "  initial begin",
    ]
    for port, (direction, size) in sorted(ports.items()):
        if direction == "input" and port != "clk":
            value = "1'b1" if port in ("rst_n", "reg_rst_n", "scan_enable") else "0"
            lines.append(f"    {port} = {value};")
    lines += [
        "    clk = 0;",
        f'    $readmemb("{stimulus_file}", stimulus);',
        f'    trace = $fopen("{trace_file}", "w");',
    ]
    if timing["edges"] > 1:
        # The phase generator's counter is cleared while test_mode is low,
        # and shift_ph0 first rises at the third clk edge with test_mode high.
        lines += [
            "    test_mode = 0;",
            "    repeat (4) @(posedge clk);",
            "    @(negedge clk) test_mode = 1;",
            "    repeat (3) @(posedge clk);",
        ]
    else:
        lines += ["    test_mode = 1;", "    @(posedge clk);"]
    shift = timing["period"] * timing["edges"]
    lines += [
        "",
        "    // Inputs change 1 ns after a shift_ph0 edge, and outputs are read",
        "    // just before, when every phase has had one edge since.",
        "    #1;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      {{scan_enable, scan_in}} = stimulus[cycle];",
        f"      #{shift:g};",
        '      $fdisplay(trace, "%b %b", scan_enable, scan_out);',
        "    end",
        "    $fclose(trace);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def check(chains, stimulus, trace, capture):
    """Compare the chain outputs with the shifted pattern.

    stimulus[t] holds scan_in for cycle t, trace[t] scan_out after it. A chain
    of length L and parity P shows scan_in of cycle t - L + 1 inverted P times.
    """
    errors = []
    changed_total = 0
    for index, chain in sorted(chains.items()):
        length, parity = chain["length"], chain["parity"]
        before = range(length - 1, capture)
        after = range(capture + length, len(trace))

        def expected(t):
            return str(int(stimulus[t - length + 1][index]) ^ parity)

        bad_before = [t for t in before if trace[t][index] != expected(t)]
        bad_after = [t for t in after if trace[t][index] != expected(t)]
        if bad_before or bad_after:
            errors.append(f"chain {index} ({length} flops, parity {parity}): "
                          f"{len(bad_before)} of {len(before)} bits wrong before capture, "
                          f"{len(bad_after)} of {len(after)} after; {diagnose(index, stimulus, trace, capture)}")
            continue

        # Flop j (1 at scan_in) holds scan_in of cycle capture - j, inverted j
        # times, before capture, and leaves at cycle capture + L - j after it.
        changed = unknown = 0
        for j in range(1, length + 1):
            loaded = int(stimulus[capture - j][index]) ^ (j % 2)
            bit = trace[capture + length - j][index]
            if bit not in "01":
                unknown += 1
            elif int(bit) ^ ((length - j) % 2) != loaded:
                changed += 1
        chain["changed"], chain["unknown"] = changed, unknown
        changed_total += changed
    if not errors and changed_total == 0:
        errors.append("the capture cycle changed no flop, as if scan_enable had stayed high")
    return errors


def diagnose(index, stimulus, trace, capture):
    """Latency and inversion that fit the outputs before capture, if any."""
    bits = [trace[t][index] for t in range(capture)]
    if all(bit not in "01" for bit in bits):
        return f"scan_out[{index}] never left X or Z"
    if len(set(bits)) == 1:
        return f"scan_out[{index}] stuck at {bits[0]}"
    for latency in range(capture - MARGIN // 2):
        for parity in (0, 1):
            if all(trace[t][index] == str(int(stimulus[t - latency][index]) ^ parity)
                   for t in range(latency, capture)):
                return f"the outputs fit {latency + 1} flops with parity {parity}"
    return "no chain length fits the outputs"


def run(command, timeout, log):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ScanError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise ScanError(f"{command[0]} failed with exit code {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", choices=sorted(TIMING))
    parser.add_argument("--build", default=ROOT / "build/flow", type=Path)
    parser.add_argument("--netlist", type=Path, help="stitched netlist of the level")
    parser.add_argument("--chains", type=Path, help="scan_chains.txt of the level")
    parser.add_argument("--work", type=Path, help="folder for the bench and its outputs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3000, help="seconds for each tool")
    args = parser.parse_args()

    started = time.monotonic()
    level_dir = args.build / args.design
    netlist = (args.netlist or level_dir / "7_stitch.v").resolve()
    chain_file = args.chains or level_dir / "scan_chains.txt"
    work = (args.work or ROOT / "build/scan_sim" / args.design).resolve()
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise ScanError(f"{tool} is not installed")

    netlists = [netlist]
    chains = read_chains(chain_file)
    if args.design == "maia_bisr":
        quad_dir = args.build / "maia_quad"
        netlists.append((quad_dir / "7_stitch.v").resolve())
        for quadrant in range(4):
            chains.update(read_chains(quad_dir / "scan_chains.txt", offset=8 * quadrant + 8))
    for path in netlists:
        if not path.is_file():
            raise ScanError(f"{path} does not exist")

    text = "\n".join(path.read_text() for path in netlists)
    ports = module_ports(text, args.design)
    for port in ("clk", "test_mode", "scan_enable", "scan_in", "scan_out"):
        if port not in ports:
            raise ScanError(f"{args.design} has no port {port}")
    width = ports["scan_in"][1]
    if sorted(chains) != list(range(width)) or ports["scan_out"][1] != width:
        raise ScanError(f"{width} scan ports for chains {sorted(chains)}")

    # Models
    work.mkdir(parents=True, exist_ok=True)
    defined = set(split_modules(text))
    types = cell_types(text)
    macros = sorted(t for t in types - defined if (MACRO_DIR / f"{t}.sv").is_file())
    (work / "cells.v").write_text(cell_models(types - set(macros), defined))
    (work / "design.v").write_text("`timescale 1ns/1ps\n" +
                                   "".join(f'`include "{path}"\n' for path in netlists))

    # Pattern: shift in, one capture cycle, shift in again
    longest = max(chain["length"] for chain in chains.values())
    capture = longest + MARGIN
    cycles = 2 * capture + 1
    generator = random.Random(args.seed)
    stimulus = []
    for cycle in range(cycles):
        bits = [str(generator.getrandbits(1)) for _ in range(width)]
        stimulus.append(("0" if cycle == capture else "1", bits))
    with open(work / "stimulus.txt", "w") as handle:
        for enable, bits in stimulus:
            handle.write(enable + "".join(reversed(bits)) + "\n")
    (work / "scan_bench.v").write_text(
        bench(args.design, ports, TIMING[args.design], cycles, work / "stimulus.txt", work / "trace.txt"))

    # Build and run
    sources = [work / "scan_bench.v", work / "design.v", work / "cells.v"] + [MACRO_DIR / f"{m}.sv" for m in macros]
    run(["iverilog", "-g2012", "-s", "scan_bench", "-o", str(work / "scan_bench.vvp")] + [str(s) for s in sources],
        args.timeout, work / "compile.log")
    built = time.monotonic()
    trace_file = work / "trace.txt"
    trace_file.unlink(missing_ok=True)
    run(["vvp", "-n", str(work / "scan_bench.vvp")], args.timeout, work / "sim.log")

    trace = []
    if not trace_file.is_file():
        raise ScanError(f"the bench wrote no {trace_file}")
    for line in trace_file.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2 or len(fields[1]) != width:
            raise ScanError(f"{trace_file}: cannot read the line '{line}'")
        trace.append(fields[1][::-1].lower())
    if len(trace) != cycles:
        raise ScanError(f"the bench ended after {len(trace)} of {cycles} cycles")

    errors = check(chains, [bits for _, bits in stimulus], trace, capture)
    finished = time.monotonic()
    print(f"{args.design}: {len(chains)} chains, {cycles} shift cycles, capture at cycle {capture}")
    print(f"{'chain':>5} {'length':>6} {'parity':>6} {'changed':>8} {'unknown':>8}")
    for index, chain in sorted(chains.items()):
        print(f"{index:>5} {chain['length']:>6} {chain['parity']:>6} "
              f"{chain.get('changed', '-'):>8} {chain.get('unknown', '-'):>8}")
    print(f"build {built - started:.0f} s, simulation {finished - built:.0f} s")
    if errors:
        for error in errors:
            print(f"FAIL {error}")
        return 1
    print("PASS every chain shifts its length with its parity, before and after capture")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ScanError as error:
        print(f"FAIL {error}")
        sys.exit(2)
