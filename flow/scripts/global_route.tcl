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
finish_incremental reports/9_congestion_timing.rpt
report_stage 9_global_route
source $::env(FLOW_SCRIPTS)/port_registers.tcl
report_port_skew 9_global_route [port_registers] slow

if {$design eq "maia_bisr"} {
  # Func setup slack at SS of each endpoint within 200 ps, for the hold pass
  # under the test-mode constraints, which runs in a session of its own
  set room [open reports/9_func_setup_room.txt w]
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max [sta::time_sta_ui 200e-12] \
                      -group_path_count 100000 -endpoint_path_count 1] {
    puts $room [list [get_full_name [$path_end pin]] [format %.1f [expr {1e12 * [$path_end slack]}]]]
  }
  close $room
}

write_db 9_global_route.odb

if {$design eq "maia_bisr"} {
  set ::env(TEST_SDC) $::env(MAIA_ROOT)/constraints/maia_bisr_capture.sdc
  exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::env(FLOW_SCRIPTS)/test_hold.tcl \
    >& test_hold.log
  puts [exec grep "^test hold:" test_hold.log]
}
