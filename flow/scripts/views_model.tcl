source $::env(FLOW_SCRIPTS)/setup.tcl

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output. ADDITIONAL_LIBS holds the partition's view of this corner.
set corner $::env(LIB_CORNER)
set view [dict get {SS slow TT typical FF fast} $corner]

read_libs $corner
read_db $::env(VIEWS_ODB)

# Clock ports keep no driving cell, because write_timing_model would count
# its delay into every arc of the view.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}

# The SDC picks its reference registers from the extracted tree, and its
# set_load is timed only once the SPEF is read again.
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$view -cell_name $design $::env(VIEWS_LIB)
