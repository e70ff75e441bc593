# maia_quad, functional mode

set maia_constraints [file dirname [file normalize [info script]]]

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# Both stay low in func, which keeps every scan flip-flop and clock gate on its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

source [file join $maia_constraints maia_environment.tcl]
source [file join $maia_constraints .. flow maia_quad budgets.tcl]
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk]

# Fail-vector port
set fv_inputs [get_ports {fv_valid fv_kind fv_last fv_row[*] fv_bits[*]}]
set_input_delay {*}$outside -max $quad_fv_input_delay $fv_inputs
set_input_delay {*}$outside -min 0 $fv_inputs
set_output_delay {*}$outside -max $quad_fv_output_delay [get_ports fv_ready]
set_output_delay {*}$outside -min 0 [get_ports fv_ready]

# Links to the top
set link_inputs [get_ports {rst_n sum_ready cfg_*}]
set_input_delay {*}$outside -max $quad_link_input_delay $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set link_outputs [get_ports {sum_valid sum_data[*] stat_*}]
set_output_delay {*}$outside -max $quad_link_output_delay $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Scan ports
# The chains do not shift in func, but the last flip-flop of a chain drives
# scan_out in every mode. The top gives its scan inputs 400 ps outside and its
# outputs 500 ps; we allow for the wire and the clock offset between the levels.
set_input_delay {*}$outside -max 600 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 600 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
