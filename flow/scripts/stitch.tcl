source $::env(FLOW_SCRIPTS)/setup.tcl

read_db 6_detail_place.odb
set block [ord::get_db_block]

# Clock root of a flop
# Buffers and clock gates are followed back to their source. What remains is
# the clock port of the level or one of the top's clock multiplexers, and its
# name stands for the flop's clock.
proc clock_root {net} {
  global root_of
  set name [$net getName]
  if {[info exists root_of($name)]} {
    return $root_of($name)
  }
  set root {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$root ne {} || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    } else {
      set root [$inst getName]
    }
  }
  if {$root eq {}} {
    error "stitch: clock net $name has no driver"
  }
  set root_of($name) $root
  return $root
}

proc pin_location {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      error "stitch: $name is a scan flop but matches SCAN_EXCLUDE ($pattern)"
    }
  }
  set box [$inst getBBox]
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lappend flops_on($root) [list $name [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set roots [lsort -command {apply {{a b} {
  set order [expr {[llength $::flops_on($b)] - [llength $::flops_on($a)]}]
  expr {$order != 0 ? $order : [string compare $a $b]}
}}} [array names flops_on]]

# Chains per clock
# Every clock gets one chain, and each spare chain goes to the clock with the
# most flops per chain. Chains are numbered in this order, largest clock first.
set chain_count 8
if {[llength $roots] > $chain_count} {
  error "stitch: [llength $roots] clocks ([join $roots {, }]) for $chain_count chains"
}
foreach root $roots {
  set chains_of($root) 1
}
for {set spare [expr {$chain_count - [llength $roots]}]} {$spare > 0} {incr spare -1} {
  set busiest [lindex $roots 0]
  foreach root $roots {
    if {[llength $flops_on($root)] / double($chains_of($root)) >
        [llength $flops_on($busiest)] / double($chains_of($busiest))} {
      set busiest $root
    }
  }
  incr chains_of($busiest)
}

# Walk over one half of a slice, in bands of rows
# The band height sqrt(3wh/n) balances the zigzag inside a band against the
# runs from one band to the next.
proc serpentine {flops upward start_x} {
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set band [expr {max($row_height,
    sqrt(3.0 * max($x_max - $x_min, 1) * max($y_max - $y_min, 1) / [llength $flops]))}]
  set band_count [expr {int(($y_max - $y_min) / $band) + 1}]

  set keyed {}
  foreach flop $flops {
    set index [expr {int(([lindex $flop 2] - $y_min) / $band)}]
    lappend keyed [list [expr {$upward ? $index : $band_count - 1 - $index}] $flop]
  }
  set eastward [expr {abs($start_x - $x_min) <= abs($start_x - $x_max)}]
  set order {}
  foreach step [lsort -integer -unique [lmap item $keyed {lindex $item 0}]] {
    set row [lmap item $keyed {
      if {[lindex $item 0] != $step} continue
      lindex $item 1
    }]
    lappend order {*}[lsort -real -index 1 [expr {$eastward ? "-increasing" : "-decreasing"}] $row]
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Slices and walks
# A clock's flops are cut by x into slices of equal count, one a chain, and
# the slices go to the chains in the order of their scan_out pins. Each chain
# runs away from its scan_in pin through one half of the slice and back
# through the other, so that it ends near the scan ports.
set chain -1
foreach root $roots {
  set count $chains_of($root)
  set chains {}
  for {set offset 0} {$offset < $count} {incr offset} {
    lappend chains [incr chain]
  }
  set chains [lsort -command {apply {{a b} {
    expr {[lindex [pin_location scan_out\[$a\]] 0] - [lindex [pin_location scan_out\[$b\]] 0]}
  }}} $chains]

  set sorted [lsort -real -index 1 $flops_on($root)]
  set total [llength $sorted]
  for {set slice 0} {$slice < $count} {incr slice} {
    set index [lindex $chains $slice]
    set members [lrange $sorted [expr {$slice * $total / $count}] [expr {($slice + 1) * $total / $count - 1}]]
    lassign [pin_location scan_in\[$index\]] in_x in_y

    set middle [expr {[llength $members] / 2}]
    set outward [lrange $members 0 $middle-1]
    set inward [lrange $members $middle end]
    if {$in_x > [lindex [lindex $inward 0] 1]} {
      lassign [list $inward $outward] outward inward
    }
    set ys [lmap flop $members {lindex $flop 2}]
    set upward [expr {$in_y <= ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set path {}
    set turn_x $in_x
    foreach half [list $outward $inward] north [list $upward [expr {!$upward}]] {
      if {[llength $half] > 0} {
        lappend path {*}[serpentine $half $north $turn_x]
        set turn_x [lindex [lindex $path end] 1]
      }
    }
    set walk($index) $path
    set clock_of($index) $root
  }
}

# Tie cells and buffers that held scan_out low
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF|HB|INV)} [[$inst getMaster] getName]]} {
      error "stitch: [$inst getName] is left without a load"
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}

# Stitching
# Chain k runs from scan_in[k] to scan_out[k], QN of each flop to SI of the
# next. Every SDFH inverts, so a chain of odd length inverts its data.
set report [open scan_chains.txt w]
puts $report "# Scan chains of $design, written by flow/scripts/stitch.tcl"
puts $report [format "%-5s %6s %6s %-7s %s" chain length parity wire_um "clock, first flop, last flop"]
for {set index 0} {$index < $chain_count} {incr index} {
  set in_port [$block findBTerm scan_in\[$index\]]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in\[$index\]]
    $in_port connect $previous
  }

  lassign [pin_location scan_in\[$index\]] last_x last_y
  set wire 0
  foreach flop $walk($index) {
    lassign $flop name x y
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    lassign [list $x $y] last_x last_y
  }
  lassign [pin_location scan_out\[$index\]] x y
  set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]

  set out_port [$block findBTerm scan_out\[$index\]]
  set tied [$out_port getNet]
  $out_port disconnect
  if {$tied ne "NULL"} {
    remove_unloaded $tied
  }
  $out_port connect $previous

  set length [llength $walk($index)]
  set parity [expr {$length % 2}]
  set first [lindex [lindex $walk($index) 0] 0]
  set last [lindex [lindex $walk($index) end] 0]
  puts $report [format "%-5d %6d %6d %-7.0f %s %s %s" $index $length $parity [microns $wire] \
    $clock_of($index) $first $last]
  puts [format "stitch: chain %d, %d flops on %s, parity %d, about %.0f um" $index $length \
    $clock_of($index) $parity [microns $wire]]
}
close $report

# Cells were only removed, so a legal placement needs no detailed placement.
check_placement -verbose
connect_supplies

write_db 7_stitch.odb
write_verilog 7_stitch.v
