# Partition insertion delay, sourced by cts.tcl at the top once the tree is built
#
# Each partition's clock pin hangs on its own clock mux, a few buffers from
# the port, while the partition's port registers see their clock a whole
# partition tree later (the mean arrival that the partition's final stage
# wrote for each corner). The top's own tree is delayed by that much, with a
# chain of buffers between the top's clock mux and the root of its tree, so
# that the registers on both sides of a partition boundary are clocked
# together.

set latency_file [file join $::env(QUAD_VIEWS) port_latency_slow.txt]
set partition_latency [lindex [split [string trim [read [open $latency_file]]]] end]
if {![string is double -strict $partition_latency]} {
  error "partition delay: no latency in $latency_file"
}

proc mean_pin_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set partition_pins [get_pins -hierarchical u_quad*/clk]
if {[llength $partition_pins] != 4} {
  error "partition delay: expected four partition clock pins, found [llength $partition_pins]"
}
set top_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  if {[string match */CLK $name] && ![string match *u_phase_gen* $name]} {
    lappend top_pins $pin
  }
}

# Chain at the root of the top's tree
set mux [sta::sta_to_db_inst [get_cells -hierarchical *u_top_mux.u_mux]]
set root_net [[$mux findITerm Y] getNet]
set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
lassign [$mux getLocation] mux_x mux_y
set chain {}
set loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}

proc set_chain_length {length} {
  global chain chain_master block root_net loads mux_x mux_y
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach buffer $chain {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  set chain {}
  set net $root_net
  for {set index 0} {$index < $length} {incr index} {
    set buffer [odb::dbInst_create $block $chain_master clkbuf_delay_$index]
    set output [odb::dbNet_create $block clknet_delay_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $mux_x [expr {$mux_y + ($index % 2) * [dbu 0.27]}]
    $buffer setPlacementStatus PLACED
    lappend chain $buffer
    set net $output
  }
  foreach iterm $loads {
    $iterm connect $net
  }
  connect_supplies
  estimate_parasitics -placement
}

set length 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set partition_arrival [mean_pin_arrival $partition_pins]
  set top_arrival [mean_pin_arrival $top_pins]
  set short [expr {$partition_arrival + $partition_latency - $top_arrival}]
  puts [format "partition delay: %d buffers, partition pins at %.1f ps, their port registers at %.1f ps, top registers at %.1f ps" \
    $length $partition_arrival [expr {$partition_arrival + $partition_latency}] $top_arrival]
  if {$pass == 1} {
    set stage_delay 22.0
  } elseif {$length > 0 && $length != $previous_length} {
    set stage_delay [expr {($top_arrival - $previous_arrival) / ($length - $previous_length)}]
  }
  set steps [expr {round($short / $stage_delay)}]
  if {$steps == 0 || $length + $steps < 0} {
    break
  }
  set previous_length $length
  set previous_arrival $top_arrival
  set length [expr {$length + $steps}]
  set_chain_length $length
}

set partition_arrival [mean_pin_arrival $partition_pins]
set top_arrival [mean_pin_arrival $top_pins]
puts [format "partition delay: %d buffers, partition port registers at %.1f ps, top registers at %.1f ps" \
  $length [expr {$partition_arrival + $partition_latency}] $top_arrival]
