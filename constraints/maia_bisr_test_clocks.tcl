# maia_bisr clocks in capture and shift

# Tester clock
create_clock -name clk -period 2500 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift phases
# The Johnson counter of the phase generator runs on clk. shift_ph0 and shift_ph1 are its two bits and
# shift_ph2 and shift_ph3 their inverses, so edge 1 of clk (the rising edge that starts shift_ph0)
# gives rises at 0, 2.5, 5 and 7.5 ns and every phase stays high for two clk periods. Each phase is defined
# on the kit cell that drives it out of the generator.
set phase_edges {{1 5 9} {3 7 11} {5 9 13} {7 11 15}}
set phase_cells {u_ph0_buf u_ph1_buf u_ph2_inv u_ph3_inv}
foreach q {0 1 2 3} {
  set pin [get_pins -hierarchical *[lindex $phase_cells $q]/Y]
  if {[llength $pin] != 1} {
    error "expected one phase driver [lindex $phase_cells $q], found [llength $pin]"
  }
  create_generated_clock -name shift_ph$q -source [get_ports clk] -master_clock clk \
    -edges [lindex $phase_edges $q] $pin
  set_clock_uncertainty -setup 300 [get_clocks shift_ph$q]
  set_clock_uncertainty -hold 8 [get_clocks shift_ph$q]
}

# Register port clock
# The port mux ignores reg_clk in these modes. It is still defined so that the pin is not left unconstrained.
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Clock muxes
# test_mode high makes the six clock muxes pass their shift phases.
set_case_analysis 1 [get_ports test_mode]
# The case analysis already blocks the functional input of each mux (A1 to Y of the AO22) in timing, but
# OpenSTA's clock network ignores it and reports clk or reg_clk beside the phase at every register. We
# disable that arc on the six muxes to make the two agree.
set clock_muxes [get_cells -hierarchical *u_mux]
if {[llength $clock_muxes] != 6} {
  error "expected the six clock muxes (u_mux), found [llength $clock_muxes]"
}
set_disable_timing -from A1 -to Y $clock_muxes
