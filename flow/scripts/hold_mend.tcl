# Hold endpoints left over by repair_timing (RSZ-0064)
#
# Hold repair stops on an endpoint once a buffer anywhere on its path would
# cost setup elsewhere, as on the scan input of the first flop of a chain.
# Such an endpoint gets a delay cell right at its pin, where only its own
# path passes, if its setup slack at SS leaves room for the cell.

set mend_cell HB4xp67_ASAP7_75t_R
set mend_room 200.0
set mended 0
for {set round 1} {$round <= 3} {incr round} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max [expr {$hold_margin * 1e-12}] \
                      -group_path_count 100 -endpoint_path_count 1] {
    lappend pins [get_full_name [$path_end pin]]
  }
  if {[llength $pins] == 0} {
    break
  }
  foreach name $pins {
    set setup [lindex [find_timing_paths -to [get_pins $name] -path_delay max -scenes slow] 0]
    set room [expr {$setup eq "" ? 1e9 : 1e12 * [$setup slack]}]
    if {$room < $mend_room} {
      puts [format "hold mend: %s left alone, %.1f ps of setup slack" $name $room]
      continue
    }
    insert_buffer -buffer_cell $mend_cell -load_pins [get_pins $name] \
      -buffer_name hold_mend_$mended -net_name hold_mend_net_$mended
    puts "hold mend: $mend_cell before $name"
    incr mended
  }
  estimate_parasitics -global_routing
}
puts "hold mend: $mended delay cells"
