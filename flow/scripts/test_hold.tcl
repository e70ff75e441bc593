source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl

# Hold under the test-mode constraints, at global route (the top)
#
# The flow's repair reads only the func constraints, in which rst_n and the
# crossings between clk and reg_clk are not timed for hold. In capture and
# shift the register domain, the core and the resets all run on shift_ph0,
# and R11 missed hold there by -36.9 ps at SS on rst_n into the core's reset
# synchronizer and by -10 to -18 ps on the register port's synchronizers.
# This session reads the capture constraints alone, since the test modes'
# port delays name reference pins that a second mode in the same session
# would conflict with. Shift has the same failing endpoints (R11) and
# scan_enable held high, so the SI paths that it adds are already timed by
# the func repair, where scan_enable is free.
#
# Each endpoint under the margin at either corner gets a delay cell at its own
# pin, where only its paths pass, provided the func setup slack at SS that
# global_route.tcl wrote for it leaves room. Func setup cannot be timed in
# this session, so a cell that func would not allow is left out and named.

set test_sdc $::env(TEST_SDC)
proc read_test_constraints {} {
  global test_sdc
  read_sdc $test_sdc
}

set ::clock_tree_built 1
load_corners 9_global_route.odb read_test_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
if {![grt::have_routes]} {
  error "test_hold: 9_global_route.odb holds no global routes"
}
estimate_parasitics -global_routing
read_test_constraints

# Func setup slack at SS of every endpoint within 200 ps, from global route
set func_room {}
set room_file [open reports/9_func_setup_room.txt r]
while {[gets $room_file line] >= 0} {
  if {[llength $line] == 2} {
    dict set func_room [lindex $line 0] [lindex $line 1]
  }
}
close $room_file

set hold_margin 15.0
set mend_cell HB4xp67_ASAP7_75t_R
set cell_room 60.0
unset_dont_use [get_lib_cells $mend_cell]

proc test_hold_endpoints {margin} {
  set ends {}
  foreach scene {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -slack_max [sta::time_sta_ui [expr {$margin * 1e-12}]] \
                        -group_path_count 500 -endpoint_path_count 1] {
      set name [get_full_name [$path_end pin]]
      set slack [expr {1e12 * [$path_end slack]}]
      if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
        dict set ends $name $slack
      }
    }
  }
  return $ends
}

set before [test_hold_endpoints $hold_margin]
puts [format "test hold: %d endpoints under %.0f ps in %s" [dict size $before] $hold_margin [file tail $test_sdc]]

global_route -start_incremental
# The placer's grid, which insert_buffer legalizes each new cell on; its
# first use in a session otherwise stops the tool (SIGFPE in pointOffMacro).
# Every cell is legal here, so none moves.
detailed_placement
set inserted 0
set left {}
for {set round 1} {$round <= 4} {incr round} {
  set ends [test_hold_endpoints $hold_margin]
  if {[dict size $ends] == 0} {
    break
  }
  set changed 0
  dict for {name slack} $ends {
    set room [expr {[dict exists $func_room $name] ? [dict get $func_room $name] : 1e9}]
    if {$room < $cell_room} {
      dict set left $name [format "hold %.1f ps, func setup room %.1f ps" $slack $room]
      continue
    }
    insert_buffer -buffer_cell $mend_cell -load_pins [get_pins $name] \
      -buffer_name hold_test_$inserted -net_name hold_test_net_$inserted
    puts [format "test hold: %s before %s (hold %.1f ps, func setup room %.1f ps)" $mend_cell $name $slack $room]
    if {[dict exists $func_room $name]} {
      dict set func_room $name [expr {$room - $cell_room}]
    }
    incr inserted
    incr changed
  }
  if {$changed == 0} {
    break
  }
  estimate_parasitics -global_routing
}
set_dont_use [get_lib_cells $mend_cell]

set_placement_padding -global -left 1 -right 1
finish_incremental reports/9_congestion_test.rpt
set after [test_hold_endpoints $hold_margin]
dict for {name reason} $left {
  puts "test hold: left alone $name, $reason"
}
puts [format "test hold: %d delay cells, %d endpoints under %.0f ps left, hold worst slack %.1f ps" \
  $inserted [dict size $after] $hold_margin [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_db 9_global_route.odb
