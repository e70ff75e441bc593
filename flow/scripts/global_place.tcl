source $::env(FLOW_SCRIPTS)/setup.tcl

load_stage 4_scan.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform's clock wire model is 51 ohm/um, M5 has 19.
set_wire_rc -clock -layer M5

# The test SDCs define the shift phases on the phase generator's output
# cells, so repair must neither remove nor rename them (it took out
# u_ph0_buf and u_ph1_buf as plain buffers).
set phase_cells [get_cells -quiet -hierarchical *u_phase_gen.u_ph*]
if {[llength $phase_cells] > 0} {
  set_dont_touch $phase_cells
}

# Timing-driven placement at SS
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -max_passes 20

# Repair buffers need their supplies
connect_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

source $::env(FLOW_SCRIPTS)/gate.tcl

write_db 5_global_place.odb
