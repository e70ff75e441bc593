# maia_quad ports in capture and shift

source /opt/signoff/sdc.tcl

# Every port gets 1 ns outside against the partition's own phase.
set outside [at_mean_arrival clk]
set test_inputs [get_ports {rst_n fv_valid fv_kind fv_last fv_row[*] fv_bits[*] sum_ready cfg_* scan_in[*]}]
set_input_delay {*}$outside -max 1000 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set test_outputs [get_ports {fv_ready sum_valid sum_data[*] stat_* scan_out[*]}]
set_output_delay {*}$outside -max 1000 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
