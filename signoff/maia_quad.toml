include = "signoff/maia_quad.limits.toml"
design = "designs/maia_quad.json"

[files]
synth = "build/flow/maia_quad/1_synth.v"
odb = "build/flow/maia_quad/11_final.odb"
gds = "build/flow/maia_quad/11_final.gds"

# Modes and port budgets
[[mode]]
name = "func"
sdc = ["constraints/maia_quad_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/maia_quad_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/maia_quad_shift.sdc"]

# Port budgets of the partition, as in flow/maia_quad/budgets.tcl.
# Fail-vector port: the block's 450 ps plus the top's port buffer and a short wire.
[[timing.port]]
name = ["fv_*"]
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

# Links to the top, registered at both ends: a top register's clock-to-output
# (or setup) and about 150 um of wire.
[[timing.port]]
name = ["rst_n", "sum_*", "cfg_*", "stat_*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# Every port in the test modes, against the partition's own phase.
[[timing.port]]
name = ["*"]
modes = ["capture", "shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Macros of the top, for the top's testbench that tests the partition where it stands
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# The partition has a test_mode pin so that all four see the same test
# controls as the top, but nothing inside reads it: its clock gates take their
# test enable from scan_enable.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "kept for a uniform test interface with the top; the clock gates use scan_enable"

[[inserted]]
hold = { test_mode = 0, scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; until then scan_out is tied low"
