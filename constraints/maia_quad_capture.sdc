# maia_quad, scan capture

set maia_constraints [file dirname [file normalize [info script]]]

# Shift phase
# In the test modes the partition runs on its own 100 MHz phase from the top's clock mux.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# The tester holds test_mode high for the whole pattern set.
set_case_analysis 1 [get_ports test_mode]

source [file join $maia_constraints maia_environment.tcl]
source [file join $maia_constraints maia_quad_test.tcl]

# Scan enable
# scan_enable changes 1 ns after a shift_ph0 edge and quadrant 1 captures on shift_ph1 only 2.5 ns later,
# so the partition sees it 8.5 ns after its own edge. With about 200 ps of top-level routing on top, the
# partition keeps about 1 ns of the 1.2 ns for the scan-enable tree. The other quadrants have more room.
set_input_delay {*}$outside -max 8700 [get_ports scan_enable]
set_input_delay {*}$outside -min 0 [get_ports scan_enable]
