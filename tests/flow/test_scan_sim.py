"""scan_sim.py must pass a good chain set and fail one with a broken connection."""

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCAN_SIM = ROOT / "scripts" / "scan_sim.py"

# Chain k has 2 + k % 3 flops, so both parities occur. Chain 1 is behind a
# clock gate whose enable is tied low, so its flops hold through capture.
LENGTHS = [2 + k % 3 for k in range(8)]
GATED = 1


def flop(chain, position):
    return f"chain{chain}_q{position}"


def small_netlist():
    """A partition-shaped netlist as write_verilog gives it after stitching.

    Even flops take D from their own QN and toggle at capture, odd flops take
    it through an inverter and hold.
    """
    lines = [
        "module maia_quad (clk, rst_n, test_mode, scan_enable, scan_in, scan_out);",
        " input clk;",
        " input rst_n;",
        " input test_mode;",
        " input scan_enable;",
        " input [7:0] scan_in;",
        " output [7:0] scan_out;",
        "",
        " wire gated_clk;",
        " wire tie_low;",
    ]
    for chain, length in enumerate(LENGTHS):
        for position in range(length):
            lines.append(f" wire {flop(chain, position)}_qn;")
            lines.append(f" wire {flop(chain, position)}_d;")
    lines += [
        "",
        " TAPCELL_ASAP7_75t_L PHY_TAP_0 ();",
        " TIELOx1_ASAP7_75t_SL u_tie (.L(tie_low));",
        " ICGx2_ASAP7_75t_R u_gate (.CLK(clk), .ENA(tie_low), .SE(scan_enable), .GCLK(gated_clk));",
    ]
    for chain, length in enumerate(LENGTHS):
        clock = "gated_clk" if chain == GATED else "clk"
        previous = f"scan_in[{chain}]"
        for position in range(length):
            name = flop(chain, position)
            if position % 2 == 0:
                lines.append(f" BUFx2_ASAP7_75t_L {name}_feed (.A({name}_qn), .Y({name}_d));")
            else:
                lines.append(f" INVx1_ASAP7_75t_SL {name}_feed (.A({name}_qn), .Y({name}_d));")
            lines.append(f" SDFHx1_ASAP7_75t_L {name} (.CLK({clock}),\n"
                         f"    .D({name}_d),\n    .QN({name}_qn),\n"
                         f"    .SE(scan_enable),\n    .SI({previous}));")
            previous = f"{name}_qn"
        lines.append(f" assign scan_out[{chain}] = {previous};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def chain_file():
    lines = ["# Scan chains of maia_quad, written by test_scan_sim.py",
             "chain length parity wire_um    clock, first flop, last flop"]
    for chain, length in enumerate(LENGTHS):
        clock = "u_gate" if chain == GATED else "clk"
        lines.append(f"{chain} {length} {length % 2} 0 {clock} {flop(chain, 0)} {flop(chain, length - 1)}")
    return "\n".join(lines) + "\n"


def run_scan_sim(tmp_path, netlist):
    netlist_file = tmp_path / "7_stitch.v"
    netlist_file.write_text(netlist)
    chains = tmp_path / "scan_chains.txt"
    chains.write_text(chain_file())
    return subprocess.run(
        [sys.executable, str(SCAN_SIM), "maia_quad", "--netlist", str(netlist_file),
         "--chains", str(chains), "--work", str(tmp_path / "sim"), "--timeout", "300"],
        capture_output=True, text=True, timeout=900)


def changed_column(output):
    rows = re.findall(r"^\s*(\d+)\s+(\d+)\s+([01])\s+(\d+)\s+(\d+)\s*$", output, re.M)
    return {int(row[0]): int(row[3]) for row in rows}


def test_good_chains_pass(tmp_path):
    result = run_scan_sim(tmp_path, small_netlist())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS" in result.stdout
    expected = {chain: 0 if chain == GATED else (length + 1) // 2 for chain, length in enumerate(LENGTHS)}
    assert changed_column(result.stdout) == expected, result.stdout


def test_skipped_flop_fails(tmp_path):
    # Chain 2 (4 flops) with its third flop fed from the first, so the
    # simulation sees 3 flops
    netlist = small_netlist().replace(f".SI({flop(2, 1)}_qn)", f".SI({flop(2, 0)}_qn)")
    assert netlist != small_netlist()
    result = run_scan_sim(tmp_path, netlist)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL chain 2 (4 flops, parity 0)" in result.stdout
    assert "the outputs fit 3 flops with parity 1" in result.stdout
    assert "FAIL chain 3" not in result.stdout


def test_open_scan_input_fails(tmp_path):
    netlist = small_netlist().replace(f".SI({flop(5, 2)}_qn)", ".SI()")
    assert netlist != small_netlist()
    result = run_scan_sim(tmp_path, netlist)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL chain 5" in result.stdout
