# maia_bisr, functional mode

set maia_constraints [file dirname [file normalize [info script]]]

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Test controls
# test_mode low selects clk and reg_clk at the six clock muxes.
set_case_analysis 0 [get_ports test_mode]
# scan_enable low keeps every scan flip-flop and clock gate on its functional input.
set_case_analysis 0 [get_ports scan_enable]

source [file join $maia_constraints maia_environment.tcl]
source /opt/signoff/sdc.tcl

# Fail-vector ports
set outside [at_mean_arrival clk]
set fv_inputs [get_ports {fv*_valid fv*_kind fv*_last fv*_row[*] fv*_bits[*]}]
set_input_delay {*}$outside -max 450 $fv_inputs
set_input_delay {*}$outside -min 0 $fv_inputs
set_output_delay {*}$outside -max 450 [get_ports fv*_ready]
set_output_delay {*}$outside -min 0 [get_ports fv*_ready]

# Fuse link
set_input_delay {*}$outside -max 550 [get_ports fuse_ready]
set_input_delay {*}$outside -min 0 [get_ports fuse_ready]
set fuse_outputs [get_ports {fuse_valid fuse_last fuse_data[*]}]
set_output_delay {*}$outside -max 550 $fuse_outputs
set_output_delay {*}$outside -min 0 $fuse_outputs

# Scan ports
# The chains do not shift in func, but the last flip-flop of a chain drives
# scan_out in every mode. Half a period outside leaves the chain's last hop
# a real budget instead of none. Inputs get 400 ps: most of them go on to a
# partition, which allows 600 ps after its own port registers' clock, and
# those registers see it about 90 ps before the top's.
set_input_delay {*}$outside -max 400 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 500 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# Register port
set outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max 5000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -max 5000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# Resets
# rst_n is asynchronous and only feeds its two-flip-flop synchronizer. The input delay of 0 only names
# the clock of that synchronizer. We bound the path to one core period, so a release is seen within a
# cycle, and drop the hold check, which means nothing for an asynchronous input.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n likewise, into the reg_clk side bounded to one reg_clk period, and into the register port's
# core side bounded to one core period.
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports reg_rst_n]

# Register port crossings
# The port takes reg_write, reg_addr and reg_wdata into its own copy on reg_clk, so the pins only see
# reg_clk registers. The copy and forward_q rise on the same reg_clk edge, and the core loads the copy on
# the synchronized forward_q, two clk edges later, so one core period bounds both.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The core's acknowledge goes through two reg_clk stages, and the read data it comes with has settled two
# reg_clk edges before it is sampled, so one reg_clk period bounds both.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# clk and reg_clk are asynchronous, so a hold check between their registers means nothing. Paths from the
# register port pins keep their hold check.
set_false_path -hold -from [all_registers -clock reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
