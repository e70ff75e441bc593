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

set hold_margin 3.0
set setup_room 60.0

proc hold_endpoints {margin} {
  set path_ends [find_timing_paths -path_delay min -scenes fast -slack_max [expr {$margin * 1e-12}] \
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
  set changed 0
  foreach path_end $path_ends {
    set endpoint [get_full_name [$path_end pin]]
    set slack [expr {1e12 * [$path_end slack]}]

    # Cells of the data path, from the endpoint back to the launching register
    set candidates {}
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      if {[string match */CLK $name] || [string first / $name] < 0} {
        break
      }
      if {[get_property $pin direction] eq "output"} {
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

puts [format "eco: %d cells swapped, hold worst slack %.1f ps at FF, setup worst slack %.1f ps at SS" $swaps \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
file delete 10_eco.spef

write_db 10_eco.odb
