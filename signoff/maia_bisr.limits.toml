# maia_bisr: the top level, with four maia_quad partitions.
kind = "block"
kit = "asap7"

# Planned at about 15,000 cells of its own; the ceiling is twice that.
cells = 30000

[limits]
# 3% static drop at 1.25 times peak functional power is 2.4% at the workload's
# power, shared as 1.9% for the top and 0.5% for the partition.
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock: 1.0 GHz in the functional mode.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# In capture and shift the tester drives clk at 400 MHz into the phase generator.
[[timing.clock]]
name = ["clk"]
modes = ["capture", "shift"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.300]

# The four 100 MHz shift phases, 2.5 ns apart.
[[timing.clock]]
name = ["shift_ph*"]
modes = ["capture", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Register port: 100 MHz, asynchronous to clk.
[[timing.clock]]
name = ["reg_clk"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# Fail-vector ports, north edge.
[[timing.port]]
name = ["fv*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Fuse link, south edge.
[[timing.port]]
name = ["fuse_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# Register port, south edge, on reg_clk.
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port in the test modes, against the shift phase of the registers
# behind it. scan_enable reaches all four phases, which are 2.5 ns apart, so
# the tester's budget is 1 ns after the phase edge.
[[timing.port]]
name = ["*"]
modes = ["capture", "shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_vector_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_search_cycles_per_line"
max = 256

# Outline: about 2.4:1. Four partitions of at most 22,000 um2 (2:3, at most
# 182 um high) in one row along the north edge, rows for the top's fail-vector
# port buffers above them, and the 56 um summary strip below, give at most
# 242 um of height; at 566 um of width that is about 137,000 um2.
[[goal]]
figure = "die_area_um2"
max = 137000
