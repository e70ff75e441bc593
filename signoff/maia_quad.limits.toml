# maia_quad: the fail-bitmap partition, hardened once and placed four times.
kind = "block"
kit = "asap7"

# Planned at about 25,000 cells; the ceiling is twice that.
cells = 50000

[limits]
# 3% static drop at 1.25 times peak functional power is 2.4% at the workload's
# power, shared as 1.9% for the top and 0.5% for the partition.
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock: 1.0 GHz in the functional mode.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# In capture and shift the partition runs on its own 100 MHz shift phase.
[[timing.clock]]
name = ["clk"]
modes = ["capture", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_vector_interval_cycles"
max = 2.0

# Outline: about 2:3 at 52% starting utilization. Synthesized cells plus the
# five macros (about 10,900 um2) at 52% give about 21,000 um2 of core; the die
# adds two rows at each edge.
[[goal]]
figure = "die_area_um2"
max = 22000
