# Both corners in one session, for the stages after the tree

proc load_corners {odb {constraints read_constraints}} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach {corner lib_corner} {slow SS fast FF} {
    foreach vt $::env(ASAP7_USE_VT) {
      foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${lib_corner}_nldm_*.lib*]] {
        read_liberty -corner $corner $lib
      }
    }
    # The macros have one view, read for both corners. The partition has a
    # view for each corner, and its slow view at the fast corner hid 35 hold
    # misses from the repair.
    foreach lib $::env(ADDITIONAL_LIBS) {
      if {$corner eq "fast"} {
        regsub {_slow\.lib$} $lib _fast.lib lib
      }
      read_liberty -corner $corner $lib
    }
  }
  read_db $odb

  $constraints
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE_CELLS)
}

# Func SDC, with scan_enable and test_mode left free for repair
proc read_constraints {} {
  read_sdc $::env(FUNC_SDC)
  unset_case_analysis [get_ports {scan_enable test_mode}]

  # scan_enable is timed as capture times it, so that its tree is repaired.
  # There 8.7 ns of the 10 ns phase lie outside and 300 ps go to uncertainty,
  # which leaves 1 ns after the mean clock arrival. Against the func period
  # and its 30 ps that is an input delay of -30 ps.
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -max -30 [get_ports scan_enable]
  set_input_delay {*}$outside -min 0 [get_ports scan_enable]
}

# Setup at SS, hold at FF, and the cell figures of the stage
proc report_stage {stage} {
  file mkdir reports
  set block [ord::get_db_block]

  set cell_area 0.0
  set hold_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
  }

  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  set lines [list \
    [format "%s setup worst slack %.1f ps, TNS %.1f ps" $stage $setup_wns $setup_tns] \
    [format "%s hold worst slack %.1f ps, TNS %.1f ps" $stage $hold_wns $hold_tns] \
    [format "%s cells %d, cell area %.1f um2, hold buffers %.1f um2 (%.2f%%), SLVT %d (%.1f%%)" $stage \
       $cells $cell_area $hold_area [expr {100.0 * $hold_area / $cell_area}] $slvt [expr {100.0 * $slvt / $cells}]]]
  set summary [open reports/${stage}_summary.rpt w]
  foreach line $lines {
    puts $line
    puts $summary $line
  }
  close $summary

  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {input_pin slew capacitance fanout} -digits 1 > reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    -fields {input_pin slew capacitance fanout} -digits 1 > reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > reports/${stage}_design_rules.rpt
  sta::redirect_file_begin reports/${stage}_skew.rpt
  report_clock_skew -setup
  report_clock_skew -hold
  sta::redirect_file_end
}

# End of an incremental edit after global route: legalize the new and moved
# cells, route what changed, check, and estimate again
proc finish_incremental {congestion_report} {
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  global_route -end_incremental -congestion_report_file $congestion_report
  check_placement -verbose
  connect_supplies
  estimate_parasitics -global_routing
}
