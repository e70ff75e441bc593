# Count loop of one slice at SS, before placement

set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach vt $::env(ASAP7_USE_VT) {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_verilog $::env(SLICE_NETLIST)
link_design maia_quad_count_slice

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
set_load 1 [all_outputs]

set macro [get_cells -hierarchical *u_macro*]
report_checks -path_delay max -through [get_pins -of_objects $macro -filter "direction == output"] \
  -to [get_pins -of_objects $macro -filter "direction == input"] -format full -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1
