source $::env(FLOW_SCRIPTS)/setup.tcl

read_libs SS
read_db 9_global_route.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
if {![grt::have_routes]} {
  error "detail_route: 9_global_route.odb holds no global routes"
}

file mkdir reports
detailed_route -output_drc reports/10_route_drc.rpt -output_maze reports/10_maze.log \
  -drc_report_iter_step 5 -verbose 1

if {![design_is_routed -verbose]} {
  error "detail_route: unrouted nets remain"
}
report_design_area

write_db 10_detail_route.odb
