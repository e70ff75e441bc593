"""scan_sim.py must pass a good chain set, and fail a broken chain or a capture that differs from the stitched netlist."""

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


def routed_netlist():
    """The small netlist as routing leaves it: a hold buffer in a chain and a resized cell."""
    netlist = small_netlist().replace(f".SI({flop(6, 0)}_qn)", ".SI(hold_net)")
    netlist = netlist.replace(" wire tie_low;", " wire tie_low;\n wire hold_net;")
    netlist = netlist.replace(" TAPCELL_ASAP7_75t_L PHY_TAP_0 ();",
                              " TAPCELL_ASAP7_75t_L PHY_TAP_0 ();\n"
                              f" HB4xp67_ASAP7_75t_R hold1 (.A({flop(6, 0)}_qn), .Y(hold_net));")
    return netlist.replace(f"INVx1_ASAP7_75t_SL {flop(4, 1)}_feed", f"INVx2_ASAP7_75t_R {flop(4, 1)}_feed")


def run_scan_sim(tmp_path, netlist, reference=None):
    netlist_file = tmp_path / "11_final.v"
    netlist_file.write_text(netlist)
    reference_file = tmp_path / "7_stitch.v"
    reference_file.write_text(reference or small_netlist())
    chains = tmp_path / "scan_chains.txt"
    chains.write_text(chain_file())
    return subprocess.run(
        [sys.executable, str(SCAN_SIM), "maia_quad", "--netlist", str(netlist_file),
         "--reference", str(reference_file), "--chains", str(chains), "--work", str(tmp_path / "sim"),
         "--timeout", "300"],
        capture_output=True, text=True, timeout=900)


def table(output):
    rows = re.findall(r"^\s*(\d+)\s+(\d+)\s+([01])\s+(\d+)\s+(\d+)\s+(\d+)\s*$", output, re.M)
    return {int(row[0]): (int(row[3]), int(row[5])) for row in rows}


def test_good_chains_pass(tmp_path):
    netlist = routed_netlist()
    assert "hold1" in netlist and "INVx2_ASAP7_75t_R" in netlist
    result = run_scan_sim(tmp_path, netlist)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS" in result.stdout
    expected = {chain: (0 if chain == GATED else (length + 1) // 2, 0) for chain, length in enumerate(LENGTHS)}
    assert table(result.stdout) == expected, result.stdout


def test_skipped_flop_fails(tmp_path):
    # Chain 2 (4 flops) with its third flop fed from the first, so the
    # simulation sees 3 flops
    netlist = small_netlist().replace(f".SI({flop(2, 1)}_qn)", f".SI({flop(2, 0)}_qn)")
    assert netlist != small_netlist()
    result = run_scan_sim(tmp_path, netlist)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL routed netlist: chain 2 (4 flops, parity 0)" in result.stdout
    assert "the outputs fit 3 flops with parity 1" in result.stdout
    assert "FAIL routed netlist: chain 2 traces 3 flops with parity 1" in result.stdout
    assert "chain 3 " not in result.stdout


def test_open_scan_input_fails(tmp_path):
    netlist = small_netlist().replace(f".SI({flop(5, 2)}_qn)", ".SI()")
    assert netlist != small_netlist()
    result = run_scan_sim(tmp_path, netlist)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL routed netlist: chain 5 (4 flops, parity 0)" in result.stdout
    assert "FAIL routed netlist: chain 5 cannot be traced: net (open) of maia_quad has no driver" in result.stdout


def test_rewired_capture_fails(tmp_path):
    # An odd flop of chain 3 takes D from its own QN, so it toggles at capture
    # in the routed netlist and holds in the stitched one
    name = flop(3, 1)
    netlist = routed_netlist().replace(f".D({name}_d)", f".D({name}_qn)")
    assert netlist != routed_netlist()
    result = run_scan_sim(tmp_path, netlist)
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"FAIL chain 3 flop 2 of {LENGTHS[3]} ({name}) unloads" in result.stdout
    assert "FAIL routed netlist" not in result.stdout
    assert table(result.stdout)[3][1] == 1, result.stdout


def test_other_stitch_is_refused(tmp_path):
    # A reference whose chain 0 takes its flops in another order
    reference = small_netlist().replace(f".SI({flop(0, 0)}_qn)", ".SI(scan_in[0])", 1)
    reference = reference.replace(".SI(scan_in[0]));", f".SI({flop(0, 1)}_qn));", 1)
    reference = reference.replace(f"assign scan_out[0] = {flop(0, 1)}_qn;", f"assign scan_out[0] = {flop(0, 0)}_qn;")
    result = run_scan_sim(tmp_path, routed_netlist(), reference)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "FAIL chains [0] hold other flops or another order in the stitched netlist" in result.stdout
