# maia_bisr ports in capture and shift, 1 ns outside against the phase behind each port

source /opt/signoff/sdc.tcl

foreach q {0 1 2 3} {
  set phase_outside($q) [at_mean_arrival shift_ph$q]
}

# Fail-vector ports, one phase per quadrant
foreach q {0 1 2 3} {
  set fv_inputs [get_ports "fv${q}_valid fv${q}_kind fv${q}_last fv${q}_row\[*\] fv${q}_bits\[*\]"]
  set_input_delay {*}$phase_outside($q) -max 1000 $fv_inputs
  set_input_delay {*}$phase_outside($q) -min 0 $fv_inputs
  set_output_delay {*}$phase_outside($q) -max 1000 [get_ports fv${q}_ready]
  set_output_delay {*}$phase_outside($q) -min 0 [get_ports fv${q}_ready]
}

# Top-level ports on shift_ph0
# The register port and both reset synchronizers run on shift_ph0 here, so the tester drives the
# resets like any other input.
set top_inputs [get_ports {rst_n reg_rst_n fuse_ready reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$phase_outside(0) -max 1000 $top_inputs
set_input_delay {*}$phase_outside(0) -min 0 $top_inputs
set top_outputs [get_ports {fuse_valid fuse_last fuse_data[*] reg_ack reg_rdata[*]}]
set_output_delay {*}$phase_outside(0) -max 1000 $top_outputs
set_output_delay {*}$phase_outside(0) -min 0 $top_outputs

# Scan chains
# Bits 3 to 0 are the top's chains on shift_ph0, and bit q+4 the chain of quadrant q's reset register on
# shift_ph<q>. Bits 8q+15 to 8q+8 are the chains of quadrant q, also on shift_ph<q>.
for {set bit 0} {$bit < 40} {incr bit} {
  set q [expr {$bit < 4 ? 0 : $bit < 8 ? $bit - 4 : ($bit - 8) / 8}]
  set_input_delay {*}$phase_outside($q) -max 1000 [get_ports "scan_in\[$bit\]"]
  set_input_delay {*}$phase_outside($q) -min 0 [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$phase_outside($q) -max 1000 [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$phase_outside($q) -min 0 [get_ports "scan_out\[$bit\]"]
}
