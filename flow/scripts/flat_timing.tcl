# Flat timing of maia_bisr with its partitions, one mode and corner a session

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set instances $::env(FLAT_INSTANCES)
file mkdir $out

# Libraries
suppress_msg 1212
set lib_dir $::env(FLAT_LIB_DIR)
foreach vt {LVT RVT SLVT} {
  foreach family {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
    lassign [split $family _] kind date
    set lib [lindex [glob $lib_dir/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_${date}.lib*] 0]
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# Netlists
read_verilog $::env(FLAT_QUAD_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design maia_bisr

set results [open $out/results.tsv w]
proc result {key args} {
  puts $::results [join [concat $key $args] \t]
}

# Link check
# A module that no netlist or library defines becomes an empty black box. One
# with a connected pin would leave its paths out, so it is reported as
# unlinked. Tap and filler cells in a netlist that still has them have no pins.
set cells 0
set empty 0
set liberty [dict create]
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {[get_property $inst is_hierarchical]} {
    if {$cell eq "maia_quad"} {
      result partition [get_full_name $inst]
    }
    continue
  }
  if {![dict exists $liberty $cell]} {
    dict set liberty $cell [expr {[get_lib_cells -quiet */$cell] ne ""}]
  }
  if {[dict get $liberty $cell]} {
    incr cells
    continue
  }
  set connected 0
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin net] ne "NULL"} {
      incr connected
    }
  }
  if {$connected} {
    result unlinked [get_full_name $inst] $cell
  } else {
    incr empty
  }
}
result empty_black_boxes $empty
result cells $cells

# Parasitics
# The top's SPEF must be read before the partitions'. OpenSTA joins a
# partition's port nets to the top nets that are already annotated, and a
# later read of the top's file would undo the join.
proc read_parasitics {} {
  if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
  }
  foreach inst $::instances {
    read_spef -path $inst $::env(FLAT_QUAD_SPEF)
  }
}
read_parasitics

# Constraints from the project's root, clocks propagated
set ::clock_tree_built 1
cd $::env(MAIA_ROOT)
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The loads that the SDC sets on the ports are timed only after the
# parasitics are read again.
read_parasitics

# Annotation
# A net is judged where every level that it spans had its SPEF read. A net
# between two partitions runs through the top.
set scopes $instances
if {$::env(FLAT_TOP_SPEF) ne ""} {
  lappend scopes ""
}
proc scope_of {name} {
  foreach inst $::instances {
    if {[string match $inst/* $name]} {
      return $inst
    }
  }
  return ""
}
proc judged {pins} {
  set levels [lsort -unique [lmap pin $pins {scope_of $pin}]]
  if {[llength $levels] > 1} {
    lappend levels ""
  }
  foreach level $levels {
    if {$level ni $::scopes} {
      return 0
    }
  }
  return 1
}

sta::redirect_file_begin $out/annotation.rpt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end

# Loads over every level: leaf inputs and top-level outputs
proc top_net {pin} {
  if {[$pin is_top_level_port]} {
    return [[$pin term] net]
  }
  return [$pin net]
}

proc load_count {driver net} {
  set count 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {$pin eq $driver} {
      continue
    }
    set direction [get_property $pin direction]
    if {[$pin is_top_level_port]} {
      if {$direction in {output bidirect tristate}} {
        incr count
      }
    } elseif {[$pin is_leaf] && $direction in {input bidirect}} {
      incr count
    }
  }
  $pins finish
  return $count
}

# Top-level pins and ports of the net that a top port of the driver or of its
# missing loads is on, for the check of ports that abut a partition pin
proc top_connections {names} {
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || ![$pin is_top_level_port]} {
      continue
    }
    set net [top_net $pin]
    if {$net eq "NULL"} {
      return [list "" ""]
    }
    set connections [concat [lmap pin [get_pins -quiet -of_objects $net] {get_full_name $pin}] \
      [lmap port [get_ports -quiet -of_objects $net] {get_full_name $port}]]
    return [list [get_full_name $net] [join [lsort $connections] " "]]
  }
  return [list "" ""]
}

# Each driver line is followed by its missing loads, if any. A driver of no
# load, such as a dummy clock load or an unread register port, is listed
# apart and has nothing to annotate.
proc judge_driver {section driver missing} {
  if {![judged [concat [list $driver] $missing]]} {
    return
  }
  set pin [sta::find_pin $driver]
  if {$pin eq "NULL"} {
    result unparsed annotation.rpt "driver $driver not found"
    return
  }
  set net [top_net $pin]
  if {$section eq "unannotated"} {
    if {$net eq "NULL"} {
      result unloaded $driver "no net"
    } elseif {[load_count $pin $net] == 0} {
      result unloaded $driver "no load"
    } else {
      incr ::unannotated
      result unannotated $driver
    }
  } else {
    incr ::partial
    result partial $driver {*}[top_connections [concat [list $driver] $missing]] {*}$missing
  }
}

proc read_annotation {file} {
  set found [dict create]
  set listed [dict create unannotated 0 partially 0]
  set section ""
  set driver ""
  set missing {}
  set report [open $file]
  set lines [split [read $report] \n]
  close $report
  lappend lines ""
  foreach line $lines {
    if {[regexp {^  (\S+)$} $line -> load]} {
      lappend missing $load
      continue
    }
    if {$driver ne ""} {
      judge_driver $section $driver $missing
      set driver ""
      set missing {}
    }
    if {[regexp {^Found (\d+) (unannotated|partially) } $line -> count section]} {
      dict set found $section $count
    } elseif {[regexp {^ (\S+)$} $line -> driver] && $section ne ""} {
      dict incr listed $section
    } elseif {[string trim $line] ne ""} {
      result unparsed annotation.rpt $line
    }
  }
  foreach section {unannotated partially} {
    if {![dict exists $found $section] || [dict get $found $section] != [dict get $listed $section]} {
      result unparsed annotation.rpt "$section drivers listed [dict get $listed $section]"
    }
  }
}

set unannotated 0
set partial 0
read_annotation $out/annotation.rpt
result unannotated_drivers $unannotated
result partial_drivers $partial

# Registers without a clock have no checks at all
sta::redirect_file_begin $out/unclocked.rpt
check_setup -verbose -no_clock
sta::redirect_file_end
set report [open $out/unclocked.rpt]
set text [read $report]
close $report
if {[regexp {There (?:is|are) (\d+) unclocked} $text -> unclocked]} {
  result unclocked_pins $unclocked
} elseif {[string trim $text] eq ""} {
  result unclocked_pins 0
} else {
  result unparsed unclocked.rpt [lindex [split $text \n] 0]
}

# Worst slack and total negative slack, in ps
foreach {side delay} {setup max hold min} {
  result ${side}_wns [expr {[sta::worst_slack_cmd $delay] * 1e12}]
  result ${side}_tns [expr {[sta::total_negative_slack_cmd $delay] * 1e12}]
  report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {input_pin slew capacitance fanout} -digits 1 > $out/$side.rpt
}

# Paths across a partition boundary
set boundary [get_pins -of_objects [get_cells $instances]]
foreach {side delay} {setup max hold min} {
  set paths [find_timing_paths -through $boundary -path_delay $delay -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack]
  result ${side}_crossings [llength $paths]
  foreach path [lrange $paths 0 9] {
    result ${side}_crossing [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
  }
  report_checks -through $boundary -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pin slew capacitance fanout} -digits 1 > $out/crossing_$side.rpt
}

result done
close $results
