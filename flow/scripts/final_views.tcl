source $::env(FLOW_SCRIPTS)/setup.tcl

# One corner a session: with two loaded, the fast view takes the slow
# clock-to-output.
set corner $::env(LIB_CORNER)
set view [dict get {SS slow TT typical FF fast} $corner]

read_libs $corner
read_db 11_final.odb

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef 11_final_$view.spef

# The clock port keeps no driving cell, because write_timing_model would
# count its delay into every arc of the view.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ne "clk"} {
      lappend ports $port
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
# The SDC picks its reference register from the extracted tree. Its
# set_load is timed only once the SPEF is read again.
read_spef 11_final_$view.spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef 11_final_$view.spef

# Routed timing of this corner
file mkdir reports
set path_delay [dict get {SS max TT max FF min} $corner]
sta::redirect_file_begin reports/11_final_${view}_summary.rpt
report_worst_slack -$path_delay
report_tns -$path_delay
report_clock_skew -[dict get {SS setup TT setup FF hold} $corner]
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
puts [exec cat reports/11_final_${view}_summary.rpt]
report_checks -path_delay $path_delay -group_path_count 10 -format full_clock_expanded \
  -fields {input_pin slew capacitance fanout} -digits 1 > reports/11_final_${view}_paths.rpt

# Views for the top, and the mean clock arrival at the port registers, to
# which the top delays its own tree
file mkdir final
write_timing_model -library_name ${design}_$view -cell_name $design final/${design}_$view.lib
source $::env(FLOW_SCRIPTS)/port_registers.tcl
set registers [port_registers]
set latency [open final/port_latency_$view.txt w]
puts $latency [format "%d port registers, mean clock arrival in ps %.1f" [llength $registers] [mean_of [port_arrivals $registers]]]
close $latency
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers final/$design.lef
}
