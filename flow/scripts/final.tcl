source $::env(FLOW_SCRIPTS)/setup.tcl

read_libs SS
read_db 10_eco.odb
file mkdir reports

# Every row filled, taps kept. The placer wants fillers of each Vt to match
# the implant of the neighbours. Decaps are left out because, placed after
# routing, they can break spacing to the wires.
set fillers {}
foreach vt $::env(ASAP7_USE_VT) {
  lappend fillers FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt]
}
filler_placement $fillers
check_placement -verbose

# ASAP7 has no antenna rules, so this reads as clean by construction
check_antennas -report_file reports/11_antennas.rpt

connect_supplies
write_db 11_final.odb
write_def 11_final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical 11_final.v

# GDS with the cells as instances. KLayout reads the LEF paths of the
# technology file relative to the DEF, so the file is made here.
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt $::env(ASAP7_USE_VT) {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_[vt_tag $vt]_220121a.gds
}
lappend lefs {*}$::env(ADDITIONAL_LEFS)

# The top takes the routed partition's layout in place of its abstract
if {[info exists ::env(QUAD_VIEWS)]} {
  lappend gds_files [file normalize [file join $::env(QUAD_VIEWS) .. 11_final.gds]]
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output 11_final.lyt \
  --lef-files {*}$lefs --reference-dir [pwd]

# The fakeram macros have no layout and stay empty cells.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=11_final.def \
  -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=11_final.gds \
  -rd tech_file=11_final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& reports/11_stream.log
set log [open reports/11_stream.log]
foreach line [split [read $log] \n] {
  if {[regexp {ERROR|WARNING|orphan|matching} $line]} {
    puts $line
  }
}
close $log
puts "final: [file size 11_final.gds] bytes of GDS"
