# Port register balance, sourced by cts.tcl once the tree is built
#
# Sign-off holds every register on a port path within 50 ps of their mean
# clock arrival. In the partition the clock pin sits at the foot of the west
# macro channel, and the tree builder reached the port registers at the foot
# of the east channel (u_settings.cfg_q, u_tx.sum_data, rst_q) through its
# root north of the macros and an 85 um wire back down the channel: 93 ps
# after the mean in sign-off (R07). Moving single registers higher up the
# tree did not help (R06). These registers get a branch of their own
# instead: a tap beside the clock pin, a wire over the macros' south edge to
# a root among their leaves, and buffers that delay it to the other port
# registers' mean. Only cells are added to the branch, so it keeps its delay
# at every corner and through routing.

source $::env(FLOW_SCRIPTS)/port_registers.tcl

set block [ord::get_db_block]
set registers [port_registers]
report_port_skew "port skew" $registers slow

if {$design eq "maia_quad"} {
  set band [dbu 25.0]
  set span [dbu 20.0]
  set strong_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

  # Leaf buffers of port registers within the band at the south edge
  set leaves {}
  foreach name $registers {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    lassign [$leaf getLocation] x y
    if {[string match clkbuf_leaf* [$leaf getName]] && $y < $band} {
      dict set leaves [$leaf getName] $leaf
    }
  }
  if {[dict size $leaves] == 0} {
    error "port skew: no leaf buffer of a port register lies within the south band"
  }

  # Leaves in clusters of at most 20 um across
  set clusters {}
  dict for {name leaf} $leaves {
    lassign [$leaf getLocation] x y
    set placed 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      set fits 1
      foreach member [lindex $clusters $index] {
        lassign [$member getLocation] member_x member_y
        if {abs($x - $member_x) > $span || abs($y - $member_y) > $span} {
          set fits 0
          break
        }
      }
      if {$fits} {
        lset clusters $index [concat [lindex $clusters $index] [list $leaf]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $leaf]
    }
  }

  # Registers that the branch will clock
  set branch_registers {}
  dict for {name leaf} $leaves {
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        dict set branch_registers [[$iterm getInst] getName] 1
      }
    }
  }

  # Tap beside the clock pin
  set clock_term [$block findBTerm clk]
  set pin_box [lindex [[lindex [$clock_term getBPins] 0] getBoxes] 0]
  set tap [odb::dbInst_create $block $strong_master clkbuf_south_tap]
  set tap_net [odb::dbNet_create $block clknet_south_tap]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect [$clock_term getNet]
  [$tap findITerm Y] connect $tap_net
  $tap setLocation [expr {[$pin_box xMin] + [dbu 1.0]}] [expr {[$pin_box yMin] + [dbu 2.0]}]
  $tap setPlacementStatus PLACED

  # Root at the leaves' centre, fed over the macros
  set sum_x 0
  set sum_y 0
  dict for {name leaf} $leaves {
    lassign [$leaf getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set root_x [expr {$sum_x / [dict size $leaves]}]
  set root_y [expr {$sum_y / [dict size $leaves]}]
  set root [odb::dbInst_create $block $strong_master clkbuf_south_root]
  set root_net [odb::dbNet_create $block clknet_south_root]
  $root_net setSigType CLOCK
  [$root findITerm A] connect $tap_net
  [$root findITerm Y] connect $root_net
  $root setLocation $root_x $root_y
  $root setPlacementStatus PLACED

  # A strong buffer for each cluster
  set index 0
  foreach cluster $clusters {
    set sum_x 0
    set sum_y 0
    foreach leaf $cluster {
      lassign [$leaf getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set driver [odb::dbInst_create $block $strong_master clkbuf_south_cluster_$index]
    set net [odb::dbNet_create $block clknet_south_cluster_$index]
    $net setSigType CLOCK
    [$driver findITerm A] connect $root_net
    [$driver findITerm Y] connect $net
    foreach leaf $cluster {
      set input [$leaf findITerm A]
      $input disconnect
      $input connect $net
    }
    $driver setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $driver setPlacementStatus PLACED
    incr index
  }
  connect_supplies
  puts [format "port skew: south branch of %d leaves in %d clusters, %d registers, root at (%.1f, %.1f) um" \
    [dict size $leaves] [llength $clusters] [dict size $branch_registers] [microns $root_x] [microns $root_y]]

  # Delay buffers after the tap until the branch's port registers come
  # within 12 ps of the others' mean. Each BUFx4 adds about 23 ps at SS.
  set last $tap
  for {set count 0} {$count <= 16} {incr count} {
    estimate_parasitics -placement
    set arrivals [register_clock_arrivals slow]
    set branch_total 0.0
    set branch_count 0
    set other_total 0.0
    set other_count 0
    foreach name $registers {
      set arrival [dict get $arrivals $name]
      if {[dict exists $branch_registers [[sta::sta_to_db_inst [get_cells $name]] getName]]} {
        set branch_total [expr {$branch_total + $arrival}]
        incr branch_count
      } else {
        set other_total [expr {$other_total + $arrival}]
        incr other_count
      }
    }
    set gap [expr {$other_total / $other_count - $branch_total / $branch_count}]
    puts [format "port skew: %d delay buffers, the branch's %d port registers %.1f ps before the other %d" \
      $count $branch_count $gap $other_count]
    if {$gap < 12.0} {
      break
    }
    if {$count == 16} {
      error "port skew: the south branch is still $gap ps early after 16 delay buffers"
    }
    set output_net [[$last findITerm Y] getNet]
    set buffer [odb::dbInst_create $block $delay_master clkbuf_south_delay_$count]
    set net [odb::dbNet_create $block clknet_south_delay_$count]
    $net setSigType CLOCK
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    [$buffer findITerm A] connect $output_net
    [$buffer findITerm Y] connect $net
    lassign [$tap getLocation] x y
    $buffer setLocation $x [expr {$y + ($count + 1) * [dbu 0.27]}]
    $buffer setPlacementStatus PLACED
    connect_supplies
    set last $buffer
  }

  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  estimate_parasitics -placement
  report_port_skew "port skew: south branch" $registers slow
}
