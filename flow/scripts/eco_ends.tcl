# Hold endpoints for the delay-cell ECO (eco_delay.tcl), in the session's
# own mode: each endpoint under its threshold at FF or SS, with its slack and
# whether its path crosses a partition's pin.
#
# The ECO routes every net again from its guides, and such a route moved
# slack by up to 7 ps elsewhere, so endpoints under 8 ps get cells for 14 ps.
# A path through a partition's pin is judged by the partition's timing view at
# the top. The view carries no on-chip variation derate inside the partition
# (write_timing_model leaves the SDC's derates out of its arcs): at FF the
# hold arc of fv_bits[37] reads 126.7 ps in the view, and 139.3 ps with the
# derates in the partition alone. With the clock pin's slew, flat timing read
# that path 16.7 ps worse than the view (R12), and 22.4 ps worse in R15, where
# the flat session's budget reference, the register nearest the mean clk
# arrival over the partitions' registers too, came 7.6 ps earlier. Those
# endpoints are held to 30 ps and get cells for 34 ps.

set eco_threshold 8.0
set eco_target 14.0
set eco_boundary_threshold 30.0
set eco_boundary_target 34.0

proc eco_crosses_partition {path_end} {
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells [file dirname $name]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# {scene endpoint slack_ps boundary} for each endpoint under its threshold.
# Every endpoint under the boundary threshold is read: R13 asked for 1,000
# paths a group, and fv1_bits[31] at +16.6 ps in the view fell outside them
# (flat +0.1 ps). A search that fills its count stops the session.
set eco_path_count 200000
proc eco_hold_ends {} {
  global eco_threshold eco_boundary_threshold eco_path_count
  set ends {}
  set limit [sta::time_sta_ui [expr {$eco_boundary_threshold * 1e-12}]]
  foreach scene {fast slow} {
    set path_ends [find_timing_paths -path_delay min -scenes $scene -slack_max $limit \
                     -group_path_count $eco_path_count -endpoint_path_count 1]
    if {[llength $path_ends] >= $eco_path_count} {
      error "eco ends: $eco_path_count hold paths under $eco_boundary_threshold ps at $scene, the search may have left some out"
    }
    puts "eco ends: [llength $path_ends] hold endpoints under $eco_boundary_threshold ps at $scene"
    foreach path_end $path_ends {
      set slack [expr {1e12 * [$path_end slack]}]
      set boundary [eco_crosses_partition $path_end]
      if {$slack < $eco_threshold || $boundary} {
        lappend ends [list $scene [get_full_name [$path_end pin]] $slack $boundary]
      }
    }
  }
  return $ends
}
