# Delay cells on the routed top, for the hold endpoints that threshold swaps
# could not mend (sourced by eco.tcl, with its func session open and the
# extracted parasitics read)
#
# R11 missed hold at FF by up to -11.9 ps where a partition's output pin
# drives a receiver's flip-flop on a bare wire (no cell on the path to swap),
# and in capture and shift by up to -36.9 ps on rst_n and the register port's
# synchronizers, which func does not time for hold. Each such endpoint gets
# HB delay cells right at its pin, so that only its own paths slow down, sized
# from the Liberty delays below to bring it to the target, where func setup at
# SS keeps room for them. Only the new cells are placed; the nets are then
# routed again from their guides (below).

source $::env(FLOW_SCRIPTS)/eco_ends.tcl
source $::env(FLOW_SCRIPTS)/eco_drivers.tcl

# HB cells (RVT) at about 1 fF and 10 to 20 ps of input slew, from the
# platform's FF and SS Liberty: delay in ps
set eco_cells {
  HB1xp67_ASAP7_75t_R 13.0 26.0
  HB2xp67_ASAP7_75t_R 20.0 40.0
  HB3xp67_ASAP7_75t_R 28.0 56.0
  HB4xp67_ASAP7_75t_R 37.0 74.0
}

# Cells to cover a need at FF and at SS: the smallest single cell that does,
# else HB4s and then the smallest cell for the rest
proc eco_cells_for {need_ff need_ss} {
  global eco_cells
  set chosen {}
  while {$need_ff > 0.0 || $need_ss > 0.0} {
    set pick ""
    foreach {cell ff ss} $eco_cells {
      if {$ff >= $need_ff && $ss >= $need_ss} {
        set pick [list $cell $ff $ss]
        break
      }
    }
    if {$pick eq ""} {
      set pick [lrange $eco_cells end-2 end]
    }
    lappend chosen [lindex $pick 0]
    set need_ff [expr {$need_ff - [lindex $pick 1]}]
    set need_ss [expr {$need_ss - [lindex $pick 2]}]
  }
  return $chosen
}

# A slack, or '-' where the corner has the endpoint above the threshold
proc eco_figure {slack} {
  return [expr {$slack < 1e8 ? [format %.1f $slack] : "-"}]
}

# Test-mode endpoints, from a capture session on the same database and
# parasitics: the test modes' port delays name reference pins, so their
# constraints are read in a session of their own. Shift has the same failing
# endpoints as capture (R11).
set test_script [open 10_eco_test.tcl w]
puts $test_script [join [list \
  "source $::env(FLOW_SCRIPTS)/setup.tcl" \
  "source $::env(FLOW_SCRIPTS)/corners.tcl" \
  "source $::env(FLOW_SCRIPTS)/eco_ends.tcl" \
  "proc read_test_constraints {} { read_sdc $::env(MAIA_ROOT)/constraints/maia_bisr_capture.sdc }" \
  "set ::clock_tree_built 1" \
  "load_corners 10_detail_route.odb read_test_constraints" \
  "set_propagated_clock \[all_clocks\]" \
  "foreach corner {slow fast} { read_spef -corner \$corner 10_eco.spef }" \
  "read_test_constraints" \
  "set out \[open 10_eco_test_hold.txt w\]" \
  "foreach end \[eco_hold_ends\] { puts \$out \$end }" \
  "close \$out"] "\n"]
close $test_script
exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit 10_eco_test.tcl >& 10_eco_test.log
file delete 10_eco_test.tcl

# Endpoint -> {slack at FF, slack at SS, boundary}, the worst of func and
# capture
set eco_ends {}
proc eco_note {name scene slack boundary} {
  upvar eco_ends ends
  if {![dict exists $ends $name]} {
    dict set ends $name [list 1e9 1e9 0]
  }
  set index [expr {$scene eq "fast" ? 0 : 1}]
  set entry [dict get $ends $name]
  if {$slack < [lindex $entry $index]} {
    set entry [lreplace $entry $index $index $slack]
  }
  if {$boundary} {
    set entry [lreplace $entry 2 2 1]
  }
  dict set ends $name $entry
}
foreach end [eco_hold_ends] {
  lassign $end scene name slack boundary
  eco_note $name $scene $slack $boundary
}
set test_ends [open 10_eco_test_hold.txt r]
while {[gets $test_ends line] >= 0} {
  lassign $line scene name slack boundary
  eco_note $name $scene $slack $boundary
}
close $test_ends
puts [format "eco delay: %d endpoints under %.0f ps (%.0f ps on paths through a partition pin) in func or capture" \
        [dict size $eco_ends] $eco_threshold $eco_boundary_threshold]

set routing_layers "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
set_routing_layers -signal $routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $routing_layers 0.25

set eco_index 0
set eco_left {}
# Cells as they were before the edits, so that only new and resized cells
# are legalized
set eco_masters {}
foreach inst [$block getInsts] {
  dict set eco_masters [$inst getName] [[$inst getMaster] getName]
}
set eco_clock_pins [eco_clock_slew_pins]
set eco_scan_pins [eco_scan_enable_pins]
if {[dict size $eco_ends] > 0 || [llength $slew_left] > 0 || [llength $eco_clock_pins] > 0 || [llength $eco_scan_pins] > 0} {
  global_route -start_incremental
  # The placer's grid, which insert_buffer legalizes each new cell on; its
  # first use in a session otherwise stops the tool (SIGFPE in
  # pointOffMacro). Every cell is locked, so none moves.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set hold_cells [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
  unset_dont_use $hold_cells
  dict for {name entry} $eco_ends {
    lassign $entry slack_ff slack_ss boundary
    set target [expr {$boundary ? $eco_boundary_target : $eco_target}]
    set need_ff [expr {$slack_ff < 1e8 ? $target - $slack_ff : 0.0}]
    set need_ss [expr {$slack_ss < 1e8 ? $target - $slack_ss : 0.0}]
    set cells [eco_cells_for $need_ff $need_ss]
    set cost 0.0
    foreach cell $cells {
      foreach {known ff ss} $eco_cells {
        if {$known eq $cell} {
          set cost [expr {$cost + $ss}]
        }
      }
    }
    set setup [lindex [find_timing_paths -to [get_pins $name] -path_delay max -scenes slow] 0]
    set room [expr {$setup eq "" ? 1e9 : 1e12 * [$setup slack]}]
    if {$room < $cost + 20.0} {
      lappend eco_left [format "%s hold %s ps at FF, %s ps at SS, func setup room %.1f ps for %.0f ps of cells" \
                          $name [eco_figure $slack_ff] [eco_figure $slack_ss] $room $cost]
      continue
    }
    foreach cell $cells {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
        -buffer_name hold_eco_$eco_index -net_name hold_eco_net_$eco_index
      incr eco_index
    }
    puts [format "eco delay: %s before %s (hold %s ps at FF, %s ps at SS, func setup room %.1f ps)" \
            [join $cells " + "] $name [eco_figure $slack_ff] [eco_figure $slack_ss] $room]
  }
  set_dont_use $hold_cells

  # Slew that threshold swaps left over the limit. R12's extracted layout
  # gave 546 ps at the far pins of a 260 um net from a BUFx3 to three
  # partitions' cfg_hold pins, which global route's estimate had put under
  # 256 ps. repair_design reads the extracted parasitics here and buffers
  # or resizes the drivers.
  if {[llength $slew_left] > 0} {
    set before [llength [$block getInsts]]
    repair_design -slew_margin 10
    puts "eco slew: repair_design on [llength $slew_left] nets left over $slew_limit ps, [expr {[llength [$block getInsts]] - $before}] cells added"
  }
  eco_drive_scan_enable $eco_scan_pins
  eco_move_clock_leaves $eco_clock_pins
  connect_supplies

  # Only the new, resized and moved cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $eco_masters $name]
        && [dict get $eco_masters $name] eq [[$inst getMaster] getName] && ![dict exists $eco_moved $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # The new cells' nets get guides from an incremental global route. Then
  # every signal net loses its wires and the router starts again from the
  # guides. An incremental detailed route on the reloaded database (trial on
  # R11's database, 19 nets touched) began with about 700 router violations
  # that the first route had cleared, took them down by about 20% an
  # iteration and ran past its hour; a router session on the same database
  # with nothing changed found the same violations. Routing every net from
  # the saved guides is the first route again, which converged (46 minutes
  # on 8 threads for R12).
  global_route -end_incremental -congestion_report_file reports/10_eco_congestion.rpt
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco delay: $eco_index delay cells, $destroyed nets to route again"
  detailed_route -output_drc reports/10_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
}
foreach line $eco_left {
  puts "eco delay: left alone $line"
}
puts "eco delay: $eco_index delay cells"
