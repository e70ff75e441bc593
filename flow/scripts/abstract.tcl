source $::env(FLOW_SCRIPTS)/setup.tcl

# One corner a session: with two loaded, the fast view takes the slow
# clock-to-output.
set corner $::env(LIB_CORNER)
set view [dict get {SS slow TT typical FF fast} $corner]

read_libs $corner
read_db 7_stitch.odb

# The func SDC is read with set_driving_cell turned off, because
# write_timing_model would count the clock port's driver into every arc.
rename set_driving_cell ""
proc set_driving_cell {args} {}
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

write_timing_model -library_name ${design}_$view -cell_name $design abstract/${design}_$view.lib

if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers abstract/$design.lef
}
