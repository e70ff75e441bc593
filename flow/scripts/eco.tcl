source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl

# Hold ECO on the routed database
#
# Global-route parasitics leave a few picoseconds between the hold that
# repair saw and the extracted one (-0.5 ps at FF on the partition's first
# rerun). Each endpoint under the margin gets slower cells on its own data
# path: a cell of the path moves to the next slower threshold voltage (SL to
# L, L to R) with the same footprint and pins, so no wire changes. A cell is
# swapped only where every path through it keeps setup room at SS. Inserting
# delay cells instead made the incremental router take up the whole layout
# again (413,124 violations a third of the way through its first pass).

# Extraction in a session of its own: extract_parasitics drops the router's
# patches from the database it runs on, and a database written after it
# broke minimum area 17,000 times.
set extract [open 10_eco_extract.tcl w]
puts $extract "source $::env(FLOW_SCRIPTS)/setup.tcl"
puts $extract "read_lefs"
puts $extract "read_db 10_detail_route.odb"
puts $extract "define_process_corner -ext_model_index 0 X"
puts $extract "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
puts $extract "write_spef 10_eco.spef"
close $extract
exec openroad -no_init -no_splash -exit 10_eco_extract.tcl >& 10_eco_extract.log
file delete 10_eco_extract.tcl

load_corners 10_detail_route.odb
set block [ord::get_db_block]

# Port delays against the extracted parasitics
foreach corner {slow fast} {
  read_spef -corner $corner 10_eco.spef
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner 10_eco.spef
}

# The partition keeps 6 ps, since flat timing reads hold inside it a few
# picoseconds worse than alone. The top keeps 15 ps, since flat timing read
# the paths from the partitions 12 ps worse than the partitions' views (R09).
set hold_margin [expr {$design eq "maia_bisr" ? 15.0 : 6.0}]
set setup_room 60.0

proc hold_endpoints {margin} {
  set path_ends [find_timing_paths -path_delay min -scenes fast -slack_max [sta::time_sta_ui [expr {$margin * 1e-12}]] \
                   -group_path_count 200 -endpoint_path_count 1]
  return $path_ends
}

proc slower_master {name} {
  foreach {from to} {_SL _L _L _R} {
    if {[string match *_ASAP7_75t$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

set swaps 0
for {set round 1} {$round <= 4} {incr round} {
  set path_ends [hold_endpoints $hold_margin]
  puts "eco: round $round, [llength $path_ends] hold endpoints under $hold_margin ps"
  if {[llength $path_ends] == 0} {
    break
  }
  # A swap invalidates every path the search has returned, so each endpoint's
  # path is found again, by name, when its turn comes.
  set endpoints {}
  foreach path_end $path_ends {
    lappend endpoints [get_full_name [$path_end pin]]
  }
  set changed 0
  foreach endpoint $endpoints {
    set path_end [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay min -scenes fast] 0]
    if {$path_end eq ""} {
      continue
    }
    set slack [expr {1e12 * [$path_end slack]}]
    if {$slack >= $hold_margin} {
      continue
    }

    # Cells of the data path, from the endpoint back to the launching register
    set candidates {}
    # A path launched by a partition's pin runs on into the clock network
    # ahead of it, so the walk stops at the partition.
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      if {[string match */CLK $name] || [string first / $name] < 0} {
        break
      }
      set inst [sta::sta_to_db_inst [get_cells [file dirname $name]]]
      if {[[$inst getMaster] isBlock]} {
        break
      }
      if {[get_property $pin direction] eq "output"} {
        set net [[$inst findITerm [file tail $name]] getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          break
        }
        lappend candidates [file dirname $name]
      }
    }

    foreach instance $candidates {
      set inst [sta::sta_to_db_inst [get_cells $instance]]
      set master [[$inst getMaster] getName]
      set slower [slower_master $master]
      if {$slower eq "" || [[ord::get_db] findMaster $slower] eq "NULL"} {
        continue
      }
      set output [lindex [get_pins -of_objects [get_cells $instance] -filter "direction == output"] 0]
      set worst [lindex [find_timing_paths -through $output -path_delay max -scenes slow] 0]
      if {$worst ne "" && 1e12 * [$worst slack] < $setup_room} {
        continue
      }
      replace_cell [get_cells $instance] $slower
      puts [format "eco: %s from %s to %s for %s (hold %.1f ps)" $instance $master $slower $endpoint $slack]
      incr swaps
      incr changed
      break
    }
  }
  if {$changed == 0} {
    break
  }
}

# Slew
# Repair at global route left three pins over the 320 ps limit at SS once
# extracted (R09), where the extracted wire came out longer than its route
# estimate. The driver of each net within 20 ps of the limit moves to the
# next faster threshold voltage, same footprint, where its paths keep hold
# room at FF.
proc faster_master {name} {
  foreach {from to} {_R _L _L _SL} {
    if {[string match *_ASAP7_75t$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

set slew_limit 300.0
set slew_swaps 0
set slew_left {}
for {set round 1} {$round <= 3} {incr round} {
  set drivers {}
  foreach net [get_nets *] {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      continue
    }
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $slew_limit} {
      dict set drivers [get_full_name $driver] $worst
    }
  }
  puts "eco: round $round, [dict size $drivers] nets over $slew_limit ps of slew"
  if {[dict size $drivers] == 0} {
    break
  }
  set changed 0
  set slew_left {}
  dict for {driver slew} $drivers {
    set instance [file dirname $driver]
    set master [get_property [get_cells $instance] ref_name]
    set faster [faster_master $master]
    if {$faster eq "" || [[ord::get_db] findMaster $faster] eq "NULL"} {
      lappend slew_left [format "%s %.1f ps" $driver $slew]
      continue
    }
    set worst [lindex [find_timing_paths -through [get_pins $driver] -path_delay min -scenes fast] 0]
    if {$worst ne "" && 1e12 * [$worst slack] < $hold_margin + 10.0} {
      lappend slew_left [format "%s %.1f ps, hold %.1f ps" $driver $slew [expr {1e12 * [$worst slack]}]]
      continue
    }
    replace_cell [get_cells $instance] $faster
    puts [format "eco: %s from %s to %s for %.1f ps of slew" $instance $master $faster $slew]
    incr slew_swaps
    incr changed
  }
  if {$changed == 0} {
    break
  }
}
foreach line $slew_left {
  puts "eco: slew left at $line"
}

puts [format "eco: %d cells swapped for slew" $slew_swaps]
puts [format "eco: %d cells swapped, hold worst slack %.1f ps at FF, setup worst slack %.1f ps at SS" $swaps \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
if {$design eq "maia_bisr"} {
  source $::env(FLOW_SCRIPTS)/eco_delay.tcl
}
file delete 10_eco.spef

# Supply vias at macro pin ends
# Where an M5 strap lies over a macro's pin edge, the macro grid's M4 to M5
# via sits at the end of the supply pin, and its M4 pad ends 38 nm from the
# wire that leaves the next signal pin. The partition's DRC drops that marker
# on the black-box macro's pins, while the top's DRC, which reads the
# partition as layout, counted it (M4.S.2 at the retention macro's east
# edge, R09). Such a via goes where its pin row keeps another via.
set edge [dbu 0.15]
set removed 0
set gone {}
foreach net_name {VDD VSS} {
  set vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "M4"} {
        lappend vias [list $sbox [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach entry $vias {
      lassign $entry sbox x y
      if {[dict exists $gone $sbox] || $y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      if {$x < [$box xMin] || $x > [$box xMax]} {
        continue
      }
      if {$x > [$box xMin] + $edge && $x < [$box xMax] - $edge} {
        continue
      }
      set others 0
      foreach other $vias {
        lassign $other other_box other_x other_y
        if {$other_box ne $sbox && abs($other_y - $y) < [dbu 0.005] &&
            $other_x > [$box xMin] + $edge && $other_x < [$box xMax] - $edge} {
          incr others
        }
      }
      if {$others > 0} {
        dict set gone $sbox 1
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
}
puts "eco: $removed supply vias removed at macro pin ends"

write_db 10_eco.odb
