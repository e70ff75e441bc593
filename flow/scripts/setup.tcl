# Libraries, units and settings shared by every stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN_NAME)

proc vt_tag {vt} {
  return [string range $vt 0 end-2]
}

proc read_lefs {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(ASAP7_USE_VT) {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# SS for setup, FF for hold and the fast view. The macros have one view only.
proc read_libs {corner} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach vt $::env(ASAP7_USE_VT) {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
      read_liberty $lib
    }
  }
  foreach lib $::env(ADDITIONAL_LIBS) {
    regsub {_slow\.lib$} $lib _[dict get {SS slow TT typical FF fast} $corner].lib lib
    read_liberty $lib
  }
}

proc load_stage {odb {corner SS}} {
  read_libs $corner
  read_db $odb

  # The stage gate reads what the SDC reported
  sta::redirect_string_begin
  read_sdc $::env(FUNC_SDC)
  set ::sdc_log [sta::redirect_string_end]
  puts $::sdc_log
  # scan_enable and test_mode stay free in the flow. Held by case analysis,
  # their nets are never buffered (test_mode runs to all six clock muxes)
  # and shift paths get no repair. The stage gate holds them again.
  unset_case_analysis [get_ports {scan_enable test_mode}]
  source $::platform_dir/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Supplies of every cell, new ones included
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}
