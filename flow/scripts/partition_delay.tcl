# Clock balance at the top, sourced by cts.tcl once the tree is built
#
# Each partition's clock pin hangs on its own clock mux, while the
# partition's port registers see their clock a whole partition tree later
# (the mean arrival that the partition's final stage wrote for each corner).
# The tree builder already delays the top's tree by the insertion delay in
# the partition's Liberty view. What is left between the two sides of the
# boundary is made up here with a chain of buffers after the top's clock mux
# where the top is early.
#
# Where the top is late (92 ps at SS, since the view's longest insertion path
# is 385 ps and the port registers see 297 ps), the partitions are left as
# they are. Their fail-vector inputs come straight from the ports, and with
# the partitions delayed to match at SS these missed hold by 62 ps at FF,
# where the top's tree is relatively faster.
#
# The register port's inputs are timed on reg_clk into core registers, and
# keep their hold check. With the core tree delayed by a partition's
# latency, the reg_clk tree gets a chain as well, so that both trees arrive
# together and the port's hold needs no delay cells that its 1 ns crossing
# budget has no room for.

source $::env(FLOW_SCRIPTS)/port_registers.tcl

set latency_file [file join $::env(QUAD_VIEWS) port_latency_slow.txt]
set partition_latency [lindex [split [string trim [read [open $latency_file]]]] end]
if {![string is double -strict $partition_latency]} {
  error "clock balance: no latency in $latency_file"
}

# Clock arrival at a partition's pin, from the paths that it captures
proc pin_arrival {name} {
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set path_end [lindex [find_timing_paths -to $inputs -path_delay max -group_path_count 1 -scenes slow] 0]
  return [expr {1e12 * [[$path_end target_clk_path] arrival]}]
}

proc partition_arrival {} {
  set total 0.0
  foreach name {u_quad0 u_quad1 u_quad2 u_quad3} {
    set total [expr {$total + [pin_arrival $name]}]
  }
  return [expr {$total / 4}]
}

# The phase generator runs on the port's clock, ahead of the top's mux
proc core_arrival {} {
  set arrivals [register_clock_arrivals slow clk]
  foreach name [dict keys $arrivals] {
    if {[string match *u_phase_gen* $name]} {
      dict unset arrivals $name
    }
  }
  return [mean_of $arrivals]
}

proc partition_short {} {
  return [expr {[partition_arrival] + $::partition_latency - [core_arrival]}]
}

proc register_port_short {} {
  return [expr {[core_arrival] - [mean_of [register_clock_arrivals slow reg_clk]]}]
}

# A chain of buffers between a clock mux and the loads of its output
proc set_chain_length {name length} {
  global chain_loads chain_buffers chain_root chain_location
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  foreach iterm $chain_loads($name) {
    $iterm disconnect
  }
  foreach buffer $chain_buffers($name) {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  set chain_buffers($name) {}
  set net $chain_root($name)
  lassign $chain_location($name) x y
  for {set index 0} {$index < $length} {incr index} {
    set buffer [odb::dbInst_create $block $master clkbuf_${name}_delay_$index]
    set output [odb::dbNet_create $block clknet_${name}_delay_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x [expr {$y + ($index % 2) * [dbu 0.27]}]
    $buffer setPlacementStatus PLACED
    lappend chain_buffers($name) $buffer
    set net $output
  }
  foreach iterm $chain_loads($name) {
    $iterm connect $net
  }
  connect_supplies
  estimate_parasitics -placement
}

# Lengthen the chain until the measured shortfall is under half a stage
proc balance {name mux short_command} {
  global chain_loads chain_buffers chain_root chain_location
  set inst [sta::sta_to_db_inst [get_cells -hierarchical $mux]]
  set chain_root($name) [[$inst findITerm Y] getNet]
  set chain_location($name) [$inst getLocation]
  set chain_buffers($name) {}
  set chain_loads($name) {}
  foreach iterm [$chain_root($name) getITerms] {
    if {[$iterm isInputSignal]} {
      lappend chain_loads($name) $iterm
    }
  }

  set length 0
  set stage_delay 22.0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set short [{*}$short_command]
    puts [format "clock balance: %s, %d buffers, %.1f ps short" $name $length $short]
    if {$pass > 1 && $length != $previous_length} {
      set stage_delay [expr {($previous_short - $short) / ($length - $previous_length)}]
    }
    set steps [expr {$stage_delay > 1.0 ? round($short / $stage_delay) : 0}]
    if {$steps == 0 || $length + $steps < 0} {
      break
    }
    set previous_length $length
    set previous_short $short
    incr length $steps
    set_chain_length $name $length
  }
  puts [format "clock balance: %s, %d buffers, %.1f ps short" $name $length [{*}$short_command]]
}

balance core *u_top_mux.u_mux partition_short
balance register_port *u_reg_mux.u_mux register_port_short
