include = ["signoff/maia_bisr.limits.toml", "signoff/maia_bisr.power.toml"]
design = "designs/maia_bisr.json"

# Views of the routed partition; before it is routed (CI), those of the
# placed partition: -D quad_views=build/flow/maia_quad/abstract
[vars]
quad_views = "build/flow/maia_quad/final"

[files]
synth = "build/flow/maia_bisr/1_synth.v"
odb = "build/flow/maia_bisr/11_final.odb"
gds = "build/flow/maia_bisr/11_final.gds"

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
# in every mode: half a period outside at the top for outputs, 400 ps for
# inputs, which mostly go on to a partition whose port registers are clocked
# about 90 ps before the top's.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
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

# The partition, hardened once and placed four times, by the views of its
# routed layout
[[macro]]
name = "maia_quad"
lef = "$quad_views/maia_quad.lef"
gds = "build/flow/maia_quad/11_final.gds"
lib = { slow = "$quad_views/maia_quad_slow.lib", typical = "$quad_views/maia_quad_typical.lib", fast = "$quad_views/maia_quad_fast.lib" }

# Crossings of the register port and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.forward_q"]
to = ["u_reg_port.u_request_sync.stage1_q"]
reason = "the forwarded request, two flip-flops into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ack_idle_q"]
to = ["u_reg_port.u_ack_sync.stage1_q"]
reason = "the core's acknowledge, two flip-flops into reg_clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_clock_control.u_reg_reset_sync.stage1_q", "u_clock_control.u_port_core_reset_sync.stage1_q"]
reason = "reg_rst_n is the data of its reg_clk synchronizer and of the register port's clk synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_control.u_core_reset_sync.stage1_q"]
reason = "rst_n is the data of its clk synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write_q", "u_reg_port.request_address_q", "u_reg_port.request_write_data_q"]
to = ["u_reg_port.access_write", "u_reg_port.access_address", "u_reg_port.access_write_data"]
reason = "the port's copy of the bus is loaded on the reg_clk edge that raises forward_q and changes only on a new request, which needs the core's acknowledge low; the core loads it on the synchronized forward_q, at least two clk edges later, under either reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.access_read_data"]
to = ["u_reg_port.reg_rdata"]
reason = "loaded on the core edge that raises the acknowledge, cleared by neither reset, and loaded again only after a new forwarded request, which needs the acknowledge taken; reg_clk takes it on the synchronized acknowledge"

# The chains are stitched by location, so which of the register port's
# flip-flops ends chain 3 follows the placement (reg_ack up to R11 and in the
# release's top, reg_rdata[18] in R12 to R14). The entry names the whole port
# to hold for any placement.
[[crossing]]
scheme = "other"
from = ["u_reg_port.*"]
to = ["scan_out"]
reason = "the register port's flip-flop that ends scan chain 3 drives scan_out[3]; scan_out carries chain data only in the test modes, where reg_clk's mux passes shift_ph0"

# Fields are narrower than the 32-bit write bus. Bits outside every writable
# field read 0 and are ignored on write, as the interface description says.
[[allow]]
what = "unread_input"
names = ["reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "write-data bits outside every writable register field are ignored on write"

[[inserted]]
hold = { test_mode = 0, scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; until then scan_out is tied low"
