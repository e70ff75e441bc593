# Port register balance, sourced by cts.tcl once the tree is built
#
# Sign-off holds every register on a port path within 50 ps of their mean
# clock arrival. The tree builder serves a few edge clusters of port
# registers (u_tx.sum_data, u_settings.cfg_q, rst_q) from branch points 60 to
# 85 um away, and these came 63 ps after the mean on the first routed
# partition. A late register moves to a leaf buffer of its own, placed among
# the late registers of its old leaf and fed from the input of the old leaf's
# driver, which drops one level of the tree. Registers behind a clock gate
# move the gate's clock pin up one level instead. A move stands only if it
# brings the registers nearer the mean, and is tried only where the new
# driver is within reach of the registers: hung on distant tree nets, ten
# such buffers estimated well at placement and came 126 ps late at global
# route, behind a wire with 379 ps of slew.

set port_skew_target 20.0
set port_skew_reach 25.0

source $::env(FLOW_SCRIPTS)/port_registers.tcl

proc distance_um {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [microns [expr {abs($inst_x - $x) + abs($inst_y - $y)}]]
}

# Driver instance of the net on an input pin, or "" at a port
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    return ""
  }
  return [$output getInst]
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

set block [ord::get_db_block]
set registers [port_registers]
lassign [report_port_skew "port skew" $registers slow] arrivals mean

set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set index 0
for {set pass 1} {$pass <= 3} {incr pass} {
  # Late registers by the instance that drives their clock pin
  set late {}
  dict for {instance arrival} $arrivals {
    if {$arrival > $mean + $port_skew_target} {
      set inst [sta::sta_to_db_inst [get_cells $instance]]
      set leaf [driver_of [$inst findITerm CLK]]
      if {$leaf ne ""} {
        dict lappend late [$leaf getName] $instance
      }
    }
  }
  if {[dict size $late] == 0} {
    break
  }

  set moves 0
  dict for {leaf_name names} $late {
    set leaf [$block findInst $leaf_name]
    set insts [lmap name $names {sta::sta_to_db_inst [get_cells $name]}]
    set parent [driver_of [clock_input $leaf]]
    if {$parent eq "" || [[$parent getMaster] isBlock]} {
      continue
    }
    set feed_net [[clock_input $parent] getNet]

    # A gated branch: the gate moves up, its leaves stay
    set gate ""
    foreach candidate [list $leaf $parent] {
      if {[string match ICG* [[$candidate getMaster] getName]]} {
        set gate $candidate
        break
      }
    }
    set now [register_clock_arrivals slow]
    set before [lmap name $names {dict get $now $name}]
    if {$gate ne ""} {
      set gate_pin [$gate findITerm CLK]
      set old_net [$gate_pin getNet]
      set gate_driver [driver_of $gate_pin]
      if {$gate_driver eq "" || ![string match BUF* [[$gate_driver getMaster] getName]]} {
        continue
      }
      set new_net [[$gate_driver findITerm A] getNet]
      set new_driver [driver_of [$gate_driver findITerm A]]
      lassign [$gate getLocation] gate_x gate_y
      if {$new_driver eq "" || [distance_um $new_driver $gate_x $gate_y] > $port_skew_reach} {
        continue
      }
      $gate_pin disconnect
      $gate_pin connect $new_net
      set undo [list $gate_pin $old_net]
      set what "gate [$gate getName] to [$new_net getName]"
    } else {
      set x 0
      set y 0
      foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
      }
      set x [expr {$x / [llength $insts]}]
      set y [expr {$y / [llength $insts]}]
      set feed_driver [driver_of [clock_input $parent]]
      if {$feed_driver eq "" || [distance_um $feed_driver $x $y] > $port_skew_reach} {
        continue
      }
      set buffer [odb::dbInst_create $block $leaf_master clkbuf_port_$index]
      set net [odb::dbNet_create $block clknet_port_$index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed_net
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach inst $insts {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $net
      }
      set undo [list $buffer $net [[$leaf findITerm Y] getNet] $insts]
      set what "[llength $insts] registers of $leaf_name to [$buffer getName] on [$feed_net getName]"
      incr index
    }
    connect_supplies
    estimate_parasitics -placement

    # Keep the move if the registers came nearer the mean
    set gain 0.0
    set position 0
    set now [register_clock_arrivals slow]
    foreach name $names {
      set after [dict get $now $name]
      set gain [expr {$gain + abs([lindex $before $position] - $mean) - abs($after - $mean)}]
      incr position
    }
    if {$gain > 0} {
      puts [format "port skew: pass %d, %s, %.1f ps nearer the mean in total" $pass $what $gain]
      incr moves
    } elseif {$gate ne ""} {
      lassign $undo gate_pin old_net
      $gate_pin disconnect
      $gate_pin connect $old_net
      estimate_parasitics -placement
    } else {
      lassign $undo buffer net old_net insts
      foreach inst $insts {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $old_net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      estimate_parasitics -placement
    }
  }
  lassign [report_port_skew "port skew: pass $pass, $moves moves" $registers slow] arrivals mean
  if {$moves == 0} {
    break
  }
}
