#!/usr/bin/env python3
"""Pair every register and memory word of a module in its original (gold) and
mutated (gate) instance. Writes start.svh, assumptions that both start from
the same state, and state.svh, assertions that they stay equal, except for the
registers listed in --differs and their aliases. A name followed by "unpaired"
in --differs is left out of both files, and the miter states what it needs of
it."""

import argparse
import json
import subprocess
import sys
import tempfile
from pathlib import Path

STATE_CELLS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe",
               "$aldff", "$aldffe", "$dffsr", "$dffsre", "$ff"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--gold", default="gold")
    parser.add_argument("--gate", default="gate")
    parser.add_argument("--differs", help="file of registers that may differ, one a line")
    parser.add_argument("--prefix", default="", help="prefix of the two output files")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as work:
        netlist = Path(work) / "design.json"
        script = (f"read_slang --top {args.top} --ignore-timing {' '.join(args.files)}; "
                  f"prep -top {args.top}; flatten; write_json {netlist}")
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if run.returncode != 0:
            sys.exit(f"state_pairs: yosys failed\n{run.stdout}{run.stderr}")
        module = json.loads(netlist.read_text())["modules"][args.top]

    state_bits = set()
    for cell in module["cells"].values():
        if cell["type"] in STATE_CELLS:
            state_bits.update(b for b in cell["connections"]["Q"] if isinstance(b, int))

    registers = {}
    for name, net in module["netnames"].items():
        bits = [b for b in net["bits"] if isinstance(b, int)]
        if net.get("hide_name") or not bits or "$" in name:
            continue
        if all(b in state_bits for b in bits):
            registers[name] = set(bits)

    memories = []
    for cell in module["cells"].values():
        if cell["type"] == "$mem_v2":
            memories.append((cell["parameters"]["MEMID"].lstrip("\\"),
                             int(cell["parameters"]["OFFSET"], 2),
                             int(cell["parameters"]["SIZE"], 2)))

    if not registers:
        sys.exit(f"state_pairs: no registers found in {args.top}")

    differs = set()
    unpaired = set()
    if args.differs:
        entries = [line.split() for line in Path(args.differs).read_text().splitlines()
                   if line.strip() and not line.startswith("#")]
        differs = {entry[0] for entry in entries}
        unpaired = {entry[0] for entry in entries if entry[1:] == ["unpaired"]}
        unknown = differs - set(registers) - {name for name, _, _ in memories}
        if unknown:
            sys.exit(f"state_pairs: not registers of {args.top}: {' '.join(sorted(unknown))}")
    # names that share a bit with a listed register are its aliases
    differ_bits = set().union(*(registers.get(name, set()) for name in differs)) if differs else set()
    differs |= {name for name, bits in registers.items() if bits & differ_bits}

    pairs = [(name, f"{args.gold}.{name}", f"{args.gate}.{name}") for name in sorted(registers)
             if name not in unpaired]
    for name, offset, size in memories:
        if name in unpaired:
            continue
        for word in range(offset, offset + size):
            pairs.append((name, f"{args.gold}.{name}[{word}]", f"{args.gate}.{name}[{word}]"))

    Path(f"{args.prefix}start.svh").write_text("".join(f"assume ({a} == {b});\n" for _, a, b in pairs))
    Path(f"{args.prefix}state.svh").write_text("".join(f"assert ({a} == {b});\n" for name, a, b in pairs
                                         if name not in differs))
    print(f"state_pairs: {len(registers)} registers and {len(memories)} memories of {args.top}, "
          f"{len(differs)} allowed to differ")


if __name__ == "__main__":
    main()
