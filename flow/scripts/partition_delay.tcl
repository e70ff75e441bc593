# Clock balance at the top, sourced by cts.tcl once the tree is built
#
# Each partition's clock pin hangs on its own clock mux, while the
# partition's port registers see their clock a whole partition tree later
# (the mean arrival that the partition's final stage wrote for each corner).
# The tree builder already delays the top's tree by the insertion delay in
# the partition's Liberty view. What is left between the two sides of the
# boundary is made up here with chains of buffers at the clock muxes.
#
# The register port's inputs are timed on reg_clk into core registers, and
# keep their hold check. With the core tree behind the partitions' latency,
# reg_clk gets a chain as well, on the mux's functional input, so that in
# func both trees arrive together. In the test modes the core, the register
# domain and quadrant 0 all run on shift_ph0, which reaches their muxes by
# wires of different length. Chains on the muxes' test inputs align them
# there: R09 had the reg_clk chain after the mux, which delayed the register
# domain in the test modes too and missed hold by 383 ps.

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

# Lengthen the chain until the measured shortfall is under half a stage. The
# chain goes after the mux's output or, given a pin, ahead of that input.
proc balance {name mux short_command {input ""}} {
  global chain_loads chain_buffers chain_root chain_location
  set inst [sta::sta_to_db_inst [get_cells -hierarchical $mux]]
  set chain_location($name) [$inst getLocation]
  set chain_buffers($name) {}
  if {$input eq ""} {
    set chain_root($name) [[$inst findITerm Y] getNet]
    set chain_loads($name) {}
    foreach iterm [$chain_root($name) getITerms] {
      if {[$iterm isInputSignal]} {
        lappend chain_loads($name) $iterm
      }
    }
  } else {
    set chain_root($name) [[$inst findITerm $input] getNet]
    set chain_loads($name) [list [$inst findITerm $input]]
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

# Test-mode arrival of shift_ph0 at clock pins. With test_mode held high the
# phase generator's output is data from registers on clk, so its arrival is
# read at each pin against the same launch.
proc test_arrival {pins} {
  set_case_analysis 1 [get_ports test_mode]
  set total 0.0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      unset_case_analysis [get_ports test_mode]
      error "clock balance: no test-mode arrival at $pin"
    }
    set total [expr {$total + $arrival}]
  }
  unset_case_analysis [get_ports test_mode]
  return [expr {$total / [llength $pins]}]
}

proc clock_pins {clock} {
  set pins {}
  foreach name [dict keys [register_clock_arrivals slow $clock]] {
    if {![string match *u_phase_gen* $name]} {
      lappend pins $name/CLK
    }
  }
  return $pins
}

proc test_core_short {} {
  set quadrant [expr {[test_arrival u_quad0/clk] + $::partition_latency}]
  return [expr {$quadrant - [test_arrival $::core_pins]}]
}

proc test_register_port_short {} {
  return [expr {[test_arrival $::core_pins] - [test_arrival $::register_pins]}]
}

# Delay buffers with one load ahead of a pin come out nearest first
proc remove_delay_ahead {iterm count} {
  set removed 0
  while {$removed < $count} {
    set candidate ""
    set pin $iterm
    for {set level 0} {$level < 64} {incr level} {
      set driver [[$pin getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set upstream [$driver getInst]
      set loads 0
      foreach load [[$driver getNet] getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      if {[string match delaybuf* [$upstream getName]] && $loads == 1} {
        set candidate $upstream
        break
      }
      set pin [$upstream findITerm A]
    }
    if {$candidate eq ""} {
      break
    }
    set input_net [[$candidate findITerm A] getNet]
    set output_net [[$candidate findITerm Y] getNet]
    set loads {}
    foreach load [$output_net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    odb::dbInst_destroy $candidate
    foreach load $loads {
      $load connect $input_net
    }
    odb::dbNet_destroy $output_net
    incr removed
  }
  return $removed
}

# Where the core is late, the tree builder's delay buffers between the clock
# port and the core's mux come out one at a time. It matched the core to the
# longest insertion path of the partition's view (385 ps at SS), while the
# partition's port registers see its mean (297 ps), so the core came 127 ps
# late at SS and needed 10% of its area in hold buffers for the paths from
# the partitions (R10 trial).
proc trim_ahead {iterm short_command label} {
  set removed 0
  while {$removed < 40 && [{*}$short_command] < -15.0} {
    if {[remove_delay_ahead $iterm 1] == 0} {
      break
    }
    estimate_parasitics -placement
    incr removed
  }
  puts [format "clock balance: %d delay buffers removed ahead of %s, %.1f ps short" $removed $label [{*}$short_command]]
}

# Func: the core against the partitions, reg_clk against the core
set top_mux [sta::sta_to_db_inst [get_cells -hierarchical *u_top_mux.u_mux]]
trim_ahead [$top_mux findITerm A1] partition_short "the core's mux"
balance core *u_top_mux.u_mux partition_short
balance register_port *u_reg_mux.u_mux register_port_short A1

# Test modes: the core against quadrant 0, the register domain against the core
set core_pins [clock_pins clk]
set register_pins [clock_pins reg_clk]
balance core_test *u_top_mux.u_mux test_core_short B1
balance register_port_test *u_reg_mux.u_mux test_register_port_short B1

# Port registers that the tree builder delayed towards a partition's
# insertion delay (the partitions' reset registers behind their clock muxes)
# came 87 ps after the other port registers once the core's delay buffers
# were out (R10 trial). Each such register loses as many delay buffers ahead
# of it as bring it to the mean of the port registers, at 21 ps a buffer.
set port_names [port_registers]
set arrivals [register_clock_arrivals slow clk]
set port_arrivals {}
foreach name $port_names {
  if {[dict exists $arrivals $name]} {
    dict set port_arrivals $name [dict get $arrivals $name]
  }
}
set port_mean [mean_of $port_arrivals]
dict for {name arrival} $port_arrivals {
  # Rounded down: 32.5 ps late rounded up to two buffers left the register
  # 54 ps early (R11), against 50 ps of port skew.
  set count [expr {int(floor(($arrival - $port_mean) / 21.0))}]
  if {$arrival > $port_mean + 25.0} {
    set clock_pin [[sta::sta_to_db_inst [get_cells $name]] findITerm CLK]
    set removed [remove_delay_ahead $clock_pin $count]
    puts [format "clock balance: %s %.1f ps after the port registers' mean, %d delay buffers removed ahead of it" \
      $name [expr {$arrival - $port_mean}] $removed]
  }
}
estimate_parasitics -placement
