#!/usr/bin/env python3
"""Scan simulation of a routed level in Icarus Verilog: shift, one capture, and the stitched netlist as reference."""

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


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def cell_types(netlist_text):
    return set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?[^\s(]+\s*\(", netlist_text, re.M)) - {"module"}


def simulation_netlist(text):
    """The netlist with every instance that shares its name with a net of its module renamed.

    Icarus refuses such a name. The scan_enable tree of the routed partition
    names each buffer like its output net.
    """
    renamed = []

    def rename_instances(module):
        nets = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[\d+:\d+\]\s+)?(\S+)\s*;", module.group(0), re.M))

        def rename(header):
            if header.group(2) not in nets or header.group(1).strip() == "module":
                return header.group(0)
            renamed.append(header.group(2))
            return header.group(1) + header.group(2) + "_cell" + header.group(3)

        return re.sub(r"^(\s*[A-Za-z_]\w*\s+)(\\\S+|[A-Za-z_]\w*)(\s*\()", rename, module.group(0), flags=re.M)

    text = re.sub(r"^\s*module\s+(\w+).*?^\s*endmodule\b", rename_instances, text, flags=re.S | re.M)
    return text, len(renamed)


def pin_bits(value, width):
    """Net of each bit of a pin connection, bit 0 first."""
    value = value.strip()
    if value.startswith("{"):
        return [part.strip() for part in reversed(value[1:-1].split(","))]
    if width == 1:
        return [value]
    return [f"{value}[{bit}]" for bit in range(width)]


def net_drivers(modules, name):
    """Driver of every net of a module: a leaf cell's output, a submodule's output bit or an assign."""
    body = modules[name]
    drivers = {}
    for cell, instance, connections in INSTANCE.findall(body):
        if cell == "module":
            continue
        pins = {pin: value.strip() for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections)}
        if cell in modules:
            ports = module_ports(modules[cell], cell)
            for port, value in pins.items():
                direction, width = ports.get(port, ("input", 1))
                if direction == "output":
                    for bit, net in enumerate(pin_bits(value, width)):
                        drivers[net] = ("module", instance, cell, port, bit, pins, ports)
        else:
            for pin in OUTPUT_PINS & set(pins):
                drivers[pins[pin]] = ("cell", instance, cell, pins)
    for net, source in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        drivers[net.strip()] = ("assign", source.strip())
    return drivers


def trace_back(modules, drivers, name, net):
    """Flops from an output net back to the input port that feeds them.

    Returns the flop names in shift order, the inversions on the way and the
    port reached. Buffers, hold cells and inverters are passed, and a
    submodule is entered through its scan_out and left through its scan_in.
    """
    flops = []
    inversions = 0
    for _ in range(1000000):
        if re.fullmatch(r"scan_in\[\d+\]", net):
            return flops[::-1], inversions, net
        driver = drivers[name].get(net)
        if driver is None:
            raise ScanError(f"net {net or '(open)'} of {name} has no driver")
        if driver[0] == "assign":
            net = driver[1]
        elif driver[0] == "module":
            _, instance, cell, port, bit, pins, ports = driver
            if port != "scan_out":
                raise ScanError(f"the chain leaves {instance} by its port {port}")
            if cell not in drivers:
                drivers[cell] = net_drivers(modules, cell)
            inner, inner_inversions, end = trace_back(modules, drivers, cell, f"scan_out[{bit}]")
            prefix = instance.lstrip("\\") + "."
            flops += [prefix + flop for flop in reversed(inner)]
            inversions += inner_inversions
            net = pin_bits(pins["scan_in"], ports["scan_in"][1])[int(re.search(r"\d+", end).group())]
        else:
            _, instance, cell, pins = driver
            if "SI" in pins:
                flops.append(instance.lstrip("\\"))
                inversions += 1 if pins.get("QN") == net else 0
                net = pins["SI"]
            elif re.match(r"(BUF|HB)", cell):
                net = pins["A"]
            elif cell.startswith("INV"):
                inversions += 1
                net = pins["A"]
            else:
                raise ScanError(f"the chain passes {cell} {instance}")
    raise ScanError(f"the chain from {net} does not end")


def trace_chains(text, design, width):
    """Flop names of every chain of a netlist, from scan_in to scan_out, and their problems."""
    modules = split_modules(text)
    drivers = {design: net_drivers(modules, design)}
    orders, errors = {}, []
    for index in range(width):
        try:
            flops, inversions, end = trace_back(modules, drivers, design, f"scan_out[{index}]")
        except ScanError as error:
            errors.append(f"chain {index} cannot be traced: {error}")
            continue
        if end != f"scan_in[{index}]":
            errors.append(f"chain {index} starts at {end}")
            continue
        orders[index] = (flops, inversions % 2)
    return orders, errors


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


def compare(chains, names, routed, stitched, capture):
    """Unloads of the capture in the routed and the stitched netlist, bit for bit.

    Flop j of a chain (1 at scan_in) leaves at cycle capture + L - j.
    """
    errors = []
    for index, chain in sorted(chains.items()):
        length = chain["length"]
        flops = names.get(index, [])
        differ = [t for t in range(capture, capture + length) if routed[t][index] != stitched[t][index]]
        chain["differ"] = len(differ)
        for t in differ[:3]:
            j = capture + length - t
            name = flops[j - 1] if len(flops) == length else "?"
            errors.append(f"chain {index} flop {j} of {length} ({name}) unloads {routed[t][index]} "
                          f"from the routed netlist and {stitched[t][index]} from the stitched one")
        if len(differ) > 3:
            errors.append(f"chain {index}: {len(differ) - 3} more bits differ after capture")
    return errors


def run_together(jobs, timeout):
    """Runs (command, log) pairs side by side and waits for all of them."""
    started = time.monotonic()
    processes = []
    for command, log in jobs:
        with open(log, "w") as handle:
            processes.append((command, log, subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT)))
    failures = []
    for command, log, process in processes:
        try:
            code = process.wait(timeout=max(1.0, timeout - (time.monotonic() - started)))
        except subprocess.TimeoutExpired:
            for _, _, other in processes:
                other.kill()
                other.wait()
            raise ScanError(f"{command[0]} timed out after {timeout} s, see {log}")
        if code != 0:
            failures.append(f"{command[0]} failed with exit code {code}, see {log}")
    if failures:
        raise ScanError("; ".join(failures))


def read_trace(path, width, cycles):
    if not path.is_file():
        raise ScanError(f"the bench wrote no {path}")
    trace = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2 or len(fields[1]) != width:
            raise ScanError(f"{path}: cannot read the line '{line}'")
        trace.append(fields[1][::-1].lower())
    if len(trace) != cycles:
        raise ScanError(f"{path}: the bench ended after {len(trace)} of {cycles} cycles")
    return trace


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", choices=sorted(TIMING))
    parser.add_argument("--build", default=ROOT / "build/flow", type=Path)
    parser.add_argument("--netlist", type=Path, help="routed netlist of the level")
    parser.add_argument("--reference", type=Path, help="stitched netlist of the same run")
    parser.add_argument("--partition", type=Path, help="partition netlist in both runs of the top")
    parser.add_argument("--chains", type=Path, help="scan_chains.txt of the level")
    parser.add_argument("--work", type=Path, help="folder for the benches and their outputs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3000, help="seconds for each tool")
    args = parser.parse_args()

    started = time.monotonic()
    level_dir = args.build / args.design
    chain_file = args.chains or level_dir / "scan_chains.txt"
    work = (args.work or ROOT / "build/scan_sim" / args.design).resolve()
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise ScanError(f"{tool} is not installed")

    # The top holds the same routed partition in both runs
    runs = {
        "routed": [(args.netlist or level_dir / "11_final.v").resolve()],
        "stitched": [(args.reference or level_dir / "7_stitch.v").resolve()],
    }
    chains = read_chains(chain_file)
    if args.design == "maia_bisr":
        quad_dir = args.build / "maia_quad"
        partition = (args.partition or quad_dir / "11_final.v").resolve()
        for files in runs.values():
            files.append(partition)
        for quadrant in range(4):
            chains.update(read_chains(quad_dir / "scan_chains.txt", offset=8 * quadrant + 8))
    for files in runs.values():
        for path in files:
            if not path.is_file():
                raise ScanError(f"{path} does not exist")

    # Netlists and their chains
    texts, traced, errors = {}, {}, []
    for name, files in runs.items():
        text, renamed = simulation_netlist("\n".join(path.read_text() for path in files))
        if renamed:
            print(f"{name}: {renamed} instances renamed apart from their nets")
        texts[name] = text
    ports = module_ports(texts["routed"], args.design)
    if module_ports(texts["stitched"], args.design) != ports:
        raise ScanError("the routed and the stitched netlist have different ports")
    for port in ("clk", "test_mode", "scan_enable", "scan_in", "scan_out"):
        if port not in ports:
            raise ScanError(f"{args.design} has no port {port}")
    width = ports["scan_in"][1]
    if sorted(chains) != list(range(width)) or ports["scan_out"][1] != width:
        raise ScanError(f"{width} scan ports for chains {sorted(chains)}")
    for name, text in texts.items():
        orders, problems = trace_chains(text, args.design, width)
        errors += [f"{name} netlist: {problem}" for problem in problems]
        traced[name] = {}
        for index, (flops, parity) in sorted(orders.items()):
            if (len(flops), parity) == (chains[index]["length"], chains[index]["parity"]):
                traced[name][index] = flops
            else:
                errors.append(f"{name} netlist: chain {index} traces {len(flops)} flops with parity {parity}")
    reordered = [index for index in traced["routed"]
                 if index in traced["stitched"] and traced["routed"][index] != traced["stitched"][index]]
    if reordered:
        raise ScanError(f"chains {reordered} hold other flops or another order in the stitched netlist, "
                        f"which is then not the one that was routed")

    # Models
    work.mkdir(parents=True, exist_ok=True)
    defined = set(split_modules(texts["routed"])) | set(split_modules(texts["stitched"]))
    types = cell_types(texts["routed"]) | cell_types(texts["stitched"])
    macros = sorted(t for t in types - defined if (MACRO_DIR / f"{t}.sv").is_file())
    (work / "cells.v").write_text(cell_models(types - set(macros), defined))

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

    # Build and run both netlists side by side
    compiles, simulations = [], []
    for name, text in texts.items():
        folder = work / name
        folder.mkdir(exist_ok=True)
        (folder / "design.v").write_text("`timescale 1ns/1ps\n" + text)
        (folder / "scan_bench.v").write_text(
            bench(args.design, ports, TIMING[args.design], cycles, work / "stimulus.txt", folder / "trace.txt"))
        (folder / "trace.txt").unlink(missing_ok=True)
        sources = ([folder / "scan_bench.v", folder / "design.v", work / "cells.v"]
                   + [MACRO_DIR / f"{m}.sv" for m in macros])
        compiles.append((["iverilog", "-g2012", "-s", "scan_bench", "-o", str(folder / "scan_bench.vvp")]
                         + [str(source) for source in sources], folder / "compile.log"))
        simulations.append((["vvp", "-n", str(folder / "scan_bench.vvp")], folder / "sim.log"))
    run_together(compiles, args.timeout)
    built = time.monotonic()
    run_together(simulations, args.timeout)
    traces = {name: read_trace(work / name / "trace.txt", width, cycles) for name in texts}

    # Shift in each netlist, then the capture of one against the other
    pattern = [bits for _, bits in stimulus]
    reference_chains = {index: dict(chain) for index, chain in chains.items()}
    errors += [f"routed netlist: {error}" for error in check(chains, pattern, traces["routed"], capture)]
    errors += [f"stitched netlist: {error}" for error in check(reference_chains, pattern, traces["stitched"], capture)]
    names = {**traced["stitched"], **traced["routed"]}
    errors += compare(chains, names, traces["routed"], traces["stitched"], capture)
    finished = time.monotonic()

    print(f"{args.design}: {len(chains)} chains, {cycles} shift cycles, capture at cycle {capture}")
    print(f"routed {', '.join(str(path) for path in runs['routed'])}")
    print(f"stitched {', '.join(str(path) for path in runs['stitched'])}")
    print(f"{'chain':>5} {'length':>6} {'parity':>6} {'changed':>8} {'unknown':>8} {'differ':>7}")
    for index, chain in sorted(chains.items()):
        print(f"{index:>5} {chain['length']:>6} {chain['parity']:>6} "
              f"{chain.get('changed', '-'):>8} {chain.get('unknown', '-'):>8} {chain.get('differ', '-'):>7}")
    print(f"build {built - started:.0f} s, simulation {finished - built:.0f} s")
    if errors:
        for error in errors:
            print(f"FAIL {error}")
        return 1
    print("PASS every chain shifts its length with its parity, before and after capture, "
          "and the routed netlist captures what the stitched one does")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ScanError as error:
        print(f"FAIL {error}")
        sys.exit(2)
