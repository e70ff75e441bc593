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

# A port that lies on a partition's pin at the top (the fail-vector ports)
# connects by the overlap of the two shapes and has no wire of its own.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  set touching 0
  if {[$net getBTermCount] == 1 && [$net getITermCount] == 1} {
    set pin_box [[lindex [$net getITerms] 0] getBBox]
    foreach box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBoxes] {
      if {[$box xMin] <= [$pin_box xMax] && [$box xMax] >= [$pin_box xMin]
          && [$box yMin] <= [$pin_box yMax] && [$box yMax] >= [$pin_box yMin]} {
        set touching 1
      }
    }
  }
  if {!$touching} {
    puts "detail_route: [$net getName] is not routed"
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "detail_route: $unrouted unrouted nets remain"
}
report_design_area

write_db 10_detail_route.odb
