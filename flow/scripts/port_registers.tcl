# Registers on port paths and their clock arrivals

# The flow leaves scan_enable and test_mode free for repair. Here they are
# held as the func mode holds them, so that only func port paths count.
proc port_registers {{clock clk}} {
  set_case_analysis 0 [get_ports {scan_enable test_mode}]
  set clock_ports {}
  foreach defined [all_clocks] {
    foreach source [get_property $defined sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set names {}
  foreach port [get_ports *] {
    if {[get_full_name $port] in $clock_ports} {
      continue
    }
    set input [expr {[get_property $port direction] eq "input"}]
    if {$input} {
      set paths [find_timing_paths -from $port -group_path_count 4000 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to $port -group_path_count 4000 -endpoint_path_count 1]
    }

    # The path's pins run from its end back through the launching clock
    foreach path $paths {
      if {$input} {
        lappend names [get_full_name [$path pin]]
      } else {
        foreach pin [[$path path] pins] {
          if {[string match */CLK [get_full_name $pin]]} {
            lappend names [get_full_name $pin]
            break
          }
        }
      }
    }
  }

  # Registers of the given clock only
  set registers {}
  foreach name [lsort -unique $names] {
    if {[string first / $name] < 0} {
      continue
    }
    set instance [file dirname $name]
    set clock_pin [get_pins -quiet "$instance/CLK"]
    if {$clock_pin ne "" && $clock in [lmap item [get_property $clock_pin clocks] {get_name $item}]} {
      dict set registers $instance 1
    }
  }
  unset_case_analysis [get_ports {scan_enable test_mode}]
  return [dict keys $registers]
}

# Clock arrival in ps at every register that ends a path, by instance,
# from the capturing clock path. The arrival property of a clock pin is no
# use at the top, where it also carries the phase generator's outputs
# through the clock muxes as data.
proc register_clock_arrivals {{scene ""} {clock ""}} {
  set options [list -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  if {$scene ne ""} {
    lappend options -scenes $scene
  }
  set arrivals {}
  foreach path_end [find_timing_paths {*}$options] {
    set clock_path [$path_end target_clk_path]
    if {$clock_path eq "NULL" || $clock_path eq ""} {
      continue
    }
    if {$clock ne "" && [get_name [$path_end target_clk]] ne $clock} {
      continue
    }
    set pin [get_full_name [$clock_path pin]]
    if {[string match */CLK $pin]} {
      dict set arrivals [file dirname $pin] [expr {1e12 * [$clock_path arrival]}]
    }
  }
  return $arrivals
}

proc port_arrivals {registers {scene ""}} {
  set all [register_clock_arrivals $scene]
  set arrivals {}
  foreach instance $registers {
    if {![dict exists $all $instance]} {
      error "port registers: no clock arrival at $instance"
    }
    dict set arrivals $instance [dict get $all $instance]
  }
  return $arrivals
}

proc mean_of {arrivals} {
  set total 0.0
  dict for {instance arrival} $arrivals {
    set total [expr {$total + $arrival}]
  }
  return [expr {$total / [dict size $arrivals]}]
}

proc report_port_skew {label registers {scene ""}} {
  set arrivals [port_arrivals $registers $scene]
  set mean [mean_of $arrivals]
  set values [dict values $arrivals]
  set worst [expr {max([tcl::mathfunc::max {*}$values] - $mean, $mean - [tcl::mathfunc::min {*}$values])}]
  puts [format "%s: %d port registers, mean clock arrival %.1f ps, worst %.1f ps from it" $label [llength $registers] $mean $worst]
  return [list $arrivals $mean]
}
