# maia_bisr, scan shift

set maia_constraints [file dirname [file normalize [info script]]]

source [file join $maia_constraints maia_bisr_test_clocks.tcl]

# Scan enable
# scan_enable stays high for the whole load and unload, so every scan flip-flop takes SI.
set_case_analysis 1 [get_ports scan_enable]

source [file join $maia_constraints maia_environment.tcl]
source [file join $maia_constraints maia_bisr_test_ports.tcl]
