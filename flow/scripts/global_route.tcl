source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl

set ::clock_tree_built 1
load_corners 8_cts.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

file mkdir reports
pin_access
global_route -congestion_report_file reports/9_congestion.rpt -verbose
estimate_parasitics -global_routing

# Port delays against the routed tree
read_constraints
report_stage 9_route_only

# Repair on routed parasitics. The slew margin keeps the extracted slew
# under the 320 ps limit: at 5% the partition's extracted slew still reached
# 439 ps at an output buffer's input and the top's 347 ps (R09, R10).
repair_design -slew_margin 20
global_route -start_incremental
set_placement_padding -global -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file reports/9_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -max_passes 20 -verbose
set hold_cells [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
unset_dont_use $hold_cells
# The top repairs to 15 ps, above the 12 ps by which flat timing read the
# paths from the partitions worse than their views (R09).
set hold_margin [expr {$design eq "maia_bisr" ? 15 : 8}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20 -verbose
source $::env(FLOW_SCRIPTS)/hold_mend.tcl
set_dont_use $hold_cells

global_route -start_incremental
detailed_placement
set_placement_padding -global -left 0 -right 0
global_route -end_incremental -congestion_report_file reports/9_congestion_timing.rpt
check_placement -verbose
connect_supplies

estimate_parasitics -global_routing
report_stage 9_global_route
source $::env(FLOW_SCRIPTS)/port_registers.tcl
report_port_skew 9_global_route [port_registers] slow

write_db 9_global_route.odb
