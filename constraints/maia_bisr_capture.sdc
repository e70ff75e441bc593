# maia_bisr, scan capture

set maia_constraints [file dirname [file normalize [info script]]]

source [file join $maia_constraints maia_bisr_test_clocks.tcl]
source [file join $maia_constraints maia_environment.tcl]
source [file join $maia_constraints maia_bisr_test_ports.tcl]

# Scan enable
# The tester changes scan_enable within 1 ns after a shift_ph0 edge. It has no register, so it must
# reach the scan flip-flops and clock gates of every level before the next phase edge.
set_input_delay {*}$phase_outside(0) -max 1000 [get_ports scan_enable]
set_input_delay {*}$phase_outside(0) -min 0 [get_ports scan_enable]
