# maia_quad, scan shift

set maia_constraints [file dirname [file normalize [info script]]]

# Shift phase
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# The tester holds test_mode high for the whole pattern set.
set_case_analysis 1 [get_ports test_mode]
# scan_enable stays high for the whole load and unload, so every scan flip-flop takes SI.
set_case_analysis 1 [get_ports scan_enable]

source [file join $maia_constraints maia_environment.tcl]
source [file join $maia_constraints maia_quad_test.tcl]
