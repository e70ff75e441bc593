source $::env(FLOW_SCRIPTS)/setup.tcl

load_stage 5_global_place.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose

# Placement figures at SS in func
estimate_parasitics -placement
file mkdir reports
report_worst_slack -max > reports/6_worst_slack.rpt
report_tns -max >> reports/6_worst_slack.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {input_pin slew capacitance fanout} -digits 1 > reports/6_worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > reports/6_design_rules.rpt
sta::redirect_file_begin reports/6_area.rpt
report_design_area
report_cell_usage
sta::redirect_file_end
foreach report {6_worst_slack 6_area} {
  puts [exec cat reports/$report.rpt]
}

write_db 6_detail_place.odb
