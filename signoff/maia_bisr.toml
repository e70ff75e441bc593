include = "signoff/maia_bisr.limits.toml"
design = "designs/maia_bisr.json"

# Modes and port budgets
[[mode]]
name = "func"
sdc = ["constraints/maia_bisr_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/maia_bisr_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/maia_bisr_shift.sdc"]

# The chains do not shift in func, but their last flip-flops drive scan_out
# in every mode: half a period outside at the top.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# The partition, hardened once and placed four times; views from the placed
# partition until it is routed
[[macro]]
name = "maia_quad"
lef = "build/flow/maia_quad/abstract/maia_quad.lef"
lib = { slow = "build/flow/maia_quad/abstract/maia_quad_slow.lib", typical = "build/flow/maia_quad/abstract/maia_quad_typical.lib", fast = "build/flow/maia_quad/abstract/maia_quad_fast.lib" }

[[inserted]]
hold = { test_mode = 0, scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; until then scan_out is tied low"
