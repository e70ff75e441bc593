# Driver edits on the routed top (sourced by eco_delay.tcl, with its func
# session open and the extracted parasitics read). The procedures that edit
# run inside the delay-cell ECO's incremental global route, so that their
# nets are routed with the delay cells' nets.
#
# Partition scan-enable pins
# The clock tree stage sorts scan_enable's loads into 20 um tiles by each
# instance's lower left corner. A partition's corner lies about 58 um west of
# its scan_enable pin, so each partition pin hung on the leaf of a far tile:
# u_quad1's on the leaf of 23 flip-flops, behind three wire buffers and a
# detour of about 170 um. The partitions' timing views carry no arc for
# scan_enable (they are written in func, where it is held at 0), so neither
# the flow nor the top's sign-off times it; flat timing read capture setup at
# SS 196.9 ps short into u_quad1's clock gates (R18). The partition's capture
# constraints leave the top about 200 ps from the port to the pin. Here each
# partition pin gets a buffer right under it, fed by the nearest distribution
# buffer of the tree (one whose loads are all buffers), and tree buffers left
# without a load are removed. One buffer beside the port for all four pins
# gave its 450 um net 404 to 585 ps of slew at the far ends.
#
# Clock leaves
# Sign-off holds clock pins to 60 ps of slew at TT. The tree stage left the
# leaf buffer of u_reg_file's bank clock at x = 178.6 um with its six sinks at
# 100.6 to 147.4 um; the far pins read 61.3 ps (R18). A TT session lists the
# leaf buffers whose sinks read more than 45 ps, and each one moves to the
# middle of its load pins, which halves its longest wire. The session reads
# the detailed route, before the ECO routes every net again from its guides:
# R18's far pins read 51.8 ps there, and 61.3 ps in sign-off after that
# reroute, so the threshold lies 15 ps under the limit.

set eco_clock_slew_threshold 45.0
set eco_scan_pin_master BUFx12_ASAP7_75t_R

# Instances that an edit moved; the ECO's legalization leaves them free.
set eco_moved {}

# Clock pins over the threshold at TT: {pin slew driver} for each, from a
# session of its own on the detailed route and its extraction
proc eco_clock_slew_pins {} {
  global eco_clock_slew_threshold
  set script [open 10_eco_clock_slew.tcl w]
  puts $script [join [list \
    "source $::env(FLOW_SCRIPTS)/setup.tcl" \
    "read_libs TT" \
    "read_db 10_detail_route.odb" \
    "set ::clock_tree_built 1" \
    "read_spef 10_eco.spef" \
    "read_sdc $::env(FUNC_SDC)" \
    "set_propagated_clock \[all_clocks\]" \
    "read_spef 10_eco.spef" \
    "set out \[open 10_eco_clock_slew.txt w\]" \
    "set pins 0" \
    "foreach pin \[all_registers -clock_pins\] {" \
    "  incr pins" \
    "  set slew \[get_property \$pin slew_max\]" \
    "  if {!\[string is double -strict \$slew\]} { error \"eco drivers: no slew at \[get_full_name \$pin\]\" }" \
    "  if {\$slew > $eco_clock_slew_threshold} {" \
    "    set iterm \[sta::sta_to_db_pin \$pin\]" \
    "    set driver \[\[\$iterm getNet\] getFirstOutput\]" \
    "    set name \[expr {\$driver eq \"NULL\" ? \"-\" : \[\[\$driver getInst\] getName\]}\]" \
    "    puts \$out \[list \[get_full_name \$pin\] \[format %.1f \$slew\] \$name\]" \
    "  }" \
    "}" \
    "close \$out" \
    "puts \"eco drivers: \$pins clock pins read at TT\""] "\n"]
  close $script
  exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit 10_eco_clock_slew.tcl >& 10_eco_clock_slew.log
  file delete 10_eco_clock_slew.tcl
  set log [open 10_eco_clock_slew.log]
  set read [regexp {eco drivers: (\d+) clock pins read at TT} [read $log] -> count]
  close $log
  if {!$read || $count == 0} {
    error "eco drivers: the TT session read no clock pins (10_eco_clock_slew.log)"
  }
  set pins {}
  set in [open 10_eco_clock_slew.txt]
  while {[gets $in line] >= 0} {
    lappend pins $line
  }
  close $in
  puts "eco drivers: [llength $pins] of $count clock pins over $eco_clock_slew_threshold ps at TT"
  return $pins
}

# Partition scan_enable pins not yet on a buffer of their own
proc eco_scan_enable_pins {} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "maia_quad"} {
      continue
    }
    set iterm [$inst findITerm scan_enable]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match scan_enable_part_* [[$driver getInst] getName]]} {
      lappend pins $iterm
    }
  }
  return [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $pins]
}

# A point snapped to the rows' site grid, for a cell of the given master
proc eco_on_grid {master x y} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set site [[$row getSite] getWidth]
  set height [[$row getSite] getHeight]
  set origin_x [lindex [$row getOrigin] 0]
  set origin_y [lindex [$row getOrigin] 1]
  set x [expr {$origin_x + (($x - [$master getWidth] / 2 - $origin_x) / $site) * $site}]
  set y [expr {$origin_y + (($y - $origin_y) / $height) * $height}]
  return [list $x $y]
}

# Buffers left without a load, from the given net back towards the port
proc eco_prune {net} {
  set removed 0
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return $removed
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      return $removed
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $removed
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $removed
    }
    set next [[$inst findITerm A] getNet]
    puts "eco drivers: [$inst getName] removed, its net [$net getName] has no load"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  return $removed
}

# The scan_enable tree's distribution buffers: buffers fed from the port
# through buffers only, whose loads are all buffers
proc eco_scan_distribution {} {
  set block [ord::get_db_block]
  set found {}
  set nets [list [[$block findBTerm scan_enable] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      lappend nets $out
      set buffers_only 1
      foreach load [$out getITerms] {
        if {[$load isInputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
          set buffers_only 0
        }
      }
      if {$buffers_only} {
        lappend found $inst
      }
    }
  }
  return $found
}

proc eco_drive_scan_enable {pins} {
  global eco_scan_pin_master
  if {[llength $pins] == 0} {
    return
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $eco_scan_pin_master]
  set removed 0
  foreach iterm $pins {
    set partition [[$iterm getInst] getName]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {[[[$iterm getInst] getBBox] yMin] - [dbu 2.0]}]

    # The nearest distribution buffer feeds the new one.
    set source ""
    set best 1e18
    foreach inst [eco_scan_distribution] {
      set box [$inst getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$distance < $best} {
        set best $distance
        set source $inst
      }
    }
    if {$source eq ""} {
      error "eco drivers: scan_enable has no distribution buffer"
    }

    set old_net [$iterm getNet]
    $iterm disconnect
    set buffer [odb::dbInst_create $block $master scan_enable_part_$partition]
    set net [odb::dbNet_create $block scan_enable_to_$partition]
    [$buffer findITerm A] connect [[$source findITerm Y] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation {*}[eco_on_grid $master $x $y]
    $buffer setPlacementStatus PLACED
    puts [format "eco drivers: scan_enable_part_%s (%s) under its pin at x = %.1f um, fed by %s %.1f um away, off %s" \
            $partition $eco_scan_pin_master [microns $x] [$source getName] [microns $best] [$old_net getName]]
    incr removed [eco_prune $old_net]
  }
  puts "eco drivers: [llength $pins] partition scan_enable pins on buffers of their own, $removed tree buffers removed"
}

proc eco_move_clock_leaves {pins} {
  global eco_moved
  set block [ord::get_db_block]
  set buffers {}
  foreach entry $pins {
    lassign $entry pin slew driver
    if {$driver eq "-" || ![string match clkbuf* $driver]} {
      puts "eco drivers: clock pin $pin at $slew ps is driven by $driver, not by a tree buffer, and is left"
      continue
    }
    dict lappend buffers $driver "$pin $slew ps"
  }
  dict for {name list} $buffers {
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    set x_min 1e12
    set x_max -1e12
    set y_min 1e12
    set y_max -1e12
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set x_min [expr {min($x_min, $x)}]
      set x_max [expr {max($x_max, $x)}]
      set y_min [expr {min($y_min, $y)}]
      set y_max [expr {max($y_max, $y)}]
    }
    set from_x [microns [[$inst getBBox] xMin]]
    set from_y [microns [[$inst getBBox] yMin]]
    set x [expr {($x_min + $x_max) / 2}]
    set y [expr {($y_min + $y_max) / 2}]
    $inst setLocation {*}[eco_on_grid [$inst getMaster] $x $y]
    $inst setPlacementStatus PLACED
    dict set eco_moved $name 1
    puts [format "eco drivers: %s from (%.1f, %.1f) to the middle of its loads (%.1f, %.1f) um, for %s" $name \
            $from_x $from_y [microns $x] [microns $y] [join $list ", "]]
  }
  puts "eco drivers: [dict size $buffers] clock leaf buffers moved"
}
