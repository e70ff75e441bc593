source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl

# Hold ECO on the routed database
#
# Global-route parasitics leave a few picoseconds between the hold that
# repair saw and the extracted one (-0.5 ps at FF on the partition's first
# rerun). Each endpoint under the margin gets an HB1 delay cell at its pin,
# where setup at SS has room for it, and only the touched nets are routed
# again.

load_corners 10_detail_route.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Extracted parasitics, then the port delays against them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef 10_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner 10_eco_before.spef
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner 10_eco_before.spef
}

set hold_margin 3.0
set setup_room 60.0
set eco_cell HB1xp67_ASAP7_75t_R
set path_ends [find_timing_paths -path_delay min -scenes fast -slack_max [expr {$hold_margin * 1e-12}] \
                 -group_path_count 200 -endpoint_path_count 1]
set pins {}
foreach path_end $path_ends {
  lappend pins [list [get_full_name [$path_end pin]] [expr {1e12 * [$path_end slack]}]]
}
puts "eco: [llength $pins] hold endpoints under $hold_margin ps"
if {[llength $pins] == 0} {
  file delete 10_eco_before.spef
  write_db 10_eco.odb
  exit
}

# Edits
remove_fillers
global_route -start_incremental
set hold_cells [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
unset_dont_use $hold_cells
set index 0
set touched {}
foreach item $pins {
  lassign $item name slack
  set setup [lindex [find_timing_paths -to [get_pins $name] -path_delay max -scenes slow] 0]
  set room [expr {$setup eq "" ? 1e9 : 1e12 * [$setup slack]}]
  if {$room < $setup_room} {
    puts [format "eco: %s left alone, hold %.1f ps, setup %.1f ps" $name $slack $room]
    continue
  }
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  insert_buffer -buffer_cell $eco_cell -load_pins [get_pins $name] \
    -buffer_name hold_eco_$index -net_name hold_eco_net_$index
  puts [format "eco: %s before %s, hold %.1f ps, setup %.1f ps" $eco_cell $name $slack $room]
  lappend touched $net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  incr index
}
set_dont_use $hold_cells
connect_supplies

# Only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match hold_eco_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc reports/10_eco_drc.rpt -verbose 1
if {![design_is_routed -verbose]} {
  error "eco: unrouted nets remain"
}

# Timing after the ECO, on fresh parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef 10_eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner 10_eco_after.spef
}
puts [format "eco: %d delay cells, hold worst slack %.1f ps at FF, setup worst slack %.1f ps at SS" $index \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
file delete 10_eco_before.spef 10_eco_after.spef

write_db 10_eco.odb
