# Registers on port paths and their clock arrivals

# The flow leaves scan_enable and test_mode free for repair. Here they are
# held as the func mode holds them, so that only func port paths count.
proc port_registers {{clock clk}} {
  set_case_analysis 0 [get_ports {scan_enable test_mode}]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set registers {}
  foreach port [get_ports *] {
    if {[get_full_name $port] in $clock_ports} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -group_path_count 4000 -endpoint_path_count 1]
      set side endpoint
    } else {
      set paths [find_timing_paths -to $port -group_path_count 4000 -endpoint_path_count 1]
      set side startpoint
    }
    foreach path $paths {
      set pin [get_property $path $side]
      set name [get_full_name $pin]
      if {[string first / $name] < 0} {
        continue
      }
      set instance [file dirname $name]
      set clock_pin [get_pins -quiet "$instance/CLK"]
      if {$clock_pin ne "" && $clock in [lmap item [get_property $clock_pin clocks] {get_name $item}]} {
        dict set registers $instance 1
      }
    }
  }
  unset_case_analysis [get_ports {scan_enable test_mode}]
  return [dict keys $registers]
}

proc clock_arrival {instance} {
  return [get_property [get_pins "$instance/CLK"] arrival_max_rise]
}

proc port_arrivals {registers} {
  set arrivals {}
  foreach instance $registers {
    dict set arrivals $instance [clock_arrival $instance]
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

proc report_port_skew {label registers} {
  set arrivals [port_arrivals $registers]
  set mean [mean_of $arrivals]
  set values [dict values $arrivals]
  set worst [expr {max([tcl::mathfunc::max {*}$values] - $mean, $mean - [tcl::mathfunc::min {*}$values])}]
  puts [format "%s: %d port registers, mean clock arrival %.1f ps, worst %.1f ps from it" $label [llength $registers] $mean $worst]
  return [list $arrivals $mean]
}
