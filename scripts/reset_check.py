#!/usr/bin/env python3
"""Four-state reset check of a level in Icarus Verilog: no control output is unknown after reset."""

import argparse
import glob
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_sim import cell_models, cell_types, simulation_netlist, split_modules  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCH_FILE = ROOT / "tb/maia_reset_tb.sv"
MACRO_DIR = ROOT / "tb/models"

# Control outputs of each level by clock, from the port tables of the
# interface description. Data buses and scan_out are printed but not judged.
LEVELS = {
    "maia_quad": {
        "bench": "maia_quad_reset_tb",
        "elaborate": False,
        "control": {
            "clk": ["fv_ready", "sum_valid", "stat_state", "stat_sector"],
        },
    },
    "maia_bisr": {
        "bench": "maia_bisr_reset_tb",
        "elaborate": True,
        "control": {
            "clk": ["fv0_ready", "fv1_ready", "fv2_ready", "fv3_ready", "fuse_valid", "fuse_last"],
            "reg_clk": ["reg_ack"],
        },
    },
}


class CheckError(Exception):
    pass


def rtl_files(design, replacements):
    config = json.loads((ROOT / "designs" / f"{design}.json").read_text())
    files = []
    for pattern in config["files"]:
        matches = sorted(Path(path) for path in glob.glob(str(ROOT / pattern)))
        if not matches:
            raise CheckError(f"designs/{design}.json: nothing matches {pattern}")
        files += [path for path in matches if path not in files]
    for replacement in replacements:
        names = [path.name for path in files]
        if replacement.name not in names:
            raise CheckError(f"{replacement.name} is not a source of {design}")
        files[names.index(replacement.name)] = replacement.resolve()
    return files


def run(command, timeout, log):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{Path(command[0]).name} failed with exit code {result.returncode}, see {log}")


def read_samples(log, domains, counts):
    """Samples of each clock domain as a list of {port: bits}, in order."""
    samples = {domain: [] for domain in domains}
    released = set()
    done = False
    for line in log.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "RELEASE":
            released.add(fields[1])
        elif fields[0] == "DONE":
            done = True
        elif fields[0] == "SAMPLE":
            if len(fields) < 4 or fields[1] not in samples or not fields[2].isdigit():
                raise CheckError(f"{log}: cannot read the line '{line}'")
            values = {}
            for field in fields[3:]:
                match = re.fullmatch(r"(\w+)=([01xzXZ]+)", field)
                if not match:
                    raise CheckError(f"{log}: cannot read '{field}' in the line '{line}'")
                values[match.group(1)] = match.group(2).lower()
            if int(fields[2]) != len(samples[fields[1]]):
                raise CheckError(f"{log}: sample {fields[2]} of {fields[1]} is out of order")
            samples[fields[1]].append(values)
    if not done:
        raise CheckError(f"{log}: the bench did not finish")
    for domain in domains:
        reset = "rst_n" if domain == "clk" else "reg_rst_n"
        if reset not in released:
            raise CheckError(f"{log}: {reset} was never released")
        if len(samples[domain]) != counts[domain] + 1:
            raise CheckError(f"{log}: {len(samples[domain])} samples of {domain}, "
                             f"expected {counts[domain] + 1}")
    return samples


def unknown_bits(value):
    width = len(value)
    bits = [width - 1 - position for position, bit in enumerate(value) if bit not in "01"]
    return sorted(bits)


def judge(samples, control):
    """One row for each output, and the misses among the control outputs."""
    rows = []
    misses = []
    for domain, domain_samples in samples.items():
        ports = list(domain_samples[0]) if domain_samples else []
        for port in control[domain]:
            if port not in ports:
                raise CheckError(f"the bench prints no {port}")
        for port in ports:
            judged = port in control[domain]
            unknown = [index for index, values in enumerate(domain_samples) if unknown_bits(values[port])]
            width = len(domain_samples[0][port])
            first = unknown[0] if unknown else None
            rows.append((port, domain, width, len(domain_samples), len(unknown), first, judged))
            if judged and unknown:
                bits = unknown_bits(domain_samples[first][port])
                named = port if width == 1 else f"{port}[{','.join(str(bit) for bit in bits)}]"
                where = "at the first edge after reset" if first == 0 else f"{first} cycles after reset"
                misses.append(f"{named} is '{domain_samples[first][port]}' {where}, "
                              f"unknown in {len(unknown)} of {len(domain_samples)} {domain} samples")
    return rows, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", choices=sorted(LEVELS))
    parser.add_argument("--netlist", type=Path, nargs="+",
                        help="gate-level netlists in place of the RTL, the partition's last at the top")
    parser.add_argument("--replace", type=Path, action="append", default=[],
                        help="a file used in place of the RTL source of the same name")
    parser.add_argument("--work", type=Path, help="folder for the build and the log")
    parser.add_argument("--cycles", type=int, default=400, help="clk cycles judged after reset")
    parser.add_argument("--reg-cycles", type=int, default=300, help="reg_clk cycles judged after reset")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
    args = parser.parse_args()

    started = time.monotonic()
    level = LEVELS[args.design]
    work = (args.work or ROOT / "build/reset_check" / args.design).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not installed")

    # Sources
    if args.netlist:
        if args.replace:
            raise CheckError("--replace applies to the RTL only")
        design_files = [path.resolve() for path in args.netlist]
        for path in design_files:
            if not path.is_file():
                raise CheckError(f"{path} does not exist")
        text, renamed = simulation_netlist("\n".join(path.read_text() for path in design_files))
        if renamed:
            print(f"{renamed} instances renamed apart from their nets")
        (work / "netlist.v").write_text(text)
        design_files = [work / "netlist.v"]
        defined = set(split_modules(text))
        types = cell_types(text) - defined
    else:
        design_files = rtl_files(args.design, args.replace)
        text = "\n".join(path.read_text() for path in design_files)
        defined = set(split_modules(text))
        types = {name for name in cell_types(text) if re.search(r"_ASAP7_75t_(R|L|SL)$", name)}
    if args.design not in defined:
        raise CheckError(f"module {args.design} is not in the sources")
    macros = sorted(name for name in cell_types(text) - defined if (MACRO_DIR / f"{name}.sv").is_file())
    (work / "cells.v").write_text(cell_models(types - set(macros), defined))
    models = [MACRO_DIR / f"{name}.sv" for name in macros] + [work / "cells.v"]

    # Icarus 13 cannot read the packed arrays of the allocator and the CRC, so
    # the top's RTL goes through Yosys first. Its muxes give X for an unknown
    # select where an if statement takes the else branch, which is stricter.
    if level["elaborate"] and not args.netlist:
        if shutil.which("yosys") is None:
            raise CheckError("yosys is not installed")
        blackboxes = " ".join(f"--blackboxed-module {name}" for name in sorted(types | set(macros)))
        files = " ".join(str(path) for path in design_files + models)
        script = (f"read_slang --top {args.design} --ignore-assertions {blackboxes} {files}; "
                  f"hierarchy -top {args.design}; proc; bwmuxmap; opt_clean; "
                  f"write_verilog -noattr {work / 'elaborated.v'}")
        (work / "elaborated.v").unlink(missing_ok=True)
        run(["yosys", "-q", "-l", str(work / "yosys.log"), "-p", script], args.timeout, work / "yosys.out")
        design_files = [work / "elaborated.v"]
    sources = [BENCH_FILE] + design_files + models

    # Build and run
    run(["iverilog", "-g2012", "-s", level["bench"], "-o", str(work / "reset.vvp")] + [str(s) for s in sources],
        args.timeout, work / "compile.log")
    built = time.monotonic()
    run(["vvp", "-n", str(work / "reset.vvp"), f"+cycles={args.cycles}", f"+reg_cycles={args.reg_cycles}"],
        args.timeout, work / "sim.log")
    finished = time.monotonic()

    counts = {"clk": args.cycles, "reg_clk": args.reg_cycles}
    samples = read_samples(work / "sim.log", level["control"], counts)
    rows, misses = judge(samples, level["control"])

    if args.netlist:
        source = "netlist " + ", ".join(str(path) for path in args.netlist)
    else:
        source = "RTL elaborated by Yosys" if level["elaborate"] else "RTL"
    print(f"{args.design}: {source}")
    print(f"{'output':<12} {'clock':<8} {'width':>5} {'samples':>7} {'unknown':>7} {'first':>5}  judged")
    for port, domain, width, total, unknown, first, judged in rows:
        print(f"{port:<12} {domain:<8} {width:>5} {total:>7} {unknown:>7} {'-' if first is None else first:>5}  "
              f"{'yes' if judged else 'no'}")
    print(f"build {built - started:.0f} s, simulation {finished - built:.0f} s")
    if misses:
        for miss in misses:
            print(f"FAIL {miss}")
        return 1
    judged = sum(len(ports) for ports in level["control"].values())
    print(f"PASS {judged} control outputs are 0 or 1 from the first edge after reset on")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(2)
