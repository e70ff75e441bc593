# Power of every instance of one level at SS, for the static IR run

set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl

# SS libraries of the three flavors, then the macros' and the partition's views
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
    read_liberty $lib
  }
}
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}

read_db $::env(IR_ODB)

read_sdc $::env(IR_SDC)

if {$::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# Load on the partition's clock ports, in F, for the top's view of it
if {[info exists ::env(IR_PORT_LOADS)]} {
  set out [open $::env(IR_PORT_LOADS) w]
  foreach name $::env(IR_CLOCK_PORTS) {
    sta::redirect_string_begin
    report_net -digits 6 $name
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.eE+]+)(?:-([0-9.eE+]+))?} $text -> low high]} {
      error "no capacitance for the port net $name"
    }
    set load [expr {$high ne "" ? $high : $low}]
    puts $out "$name\t[sta::capacitance_ui_sta $load]"
    puts "PORT LOAD $name $load"
  }
  close $out
}

proc write_power {path} {
  set out [open $path w]
  puts $out "instance\tmaster\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    set power [sta::instance_power $inst [sta::cmd_scene]]
    # Database names, without the escapes that STA puts before brackets
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $out [format "%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e" $name $master {*}$power]
  }
  close $out
}

if {$::env(IR_WORKLOAD) eq "shift"} {

  # Every scan flop's output and every scan input toggles in half of the
  # phase clock's cycles. A generated phase clock has no period until the
  # generated clocks are updated.
  sta::update_generated_clks
  set period [get_property [get_clocks $::env(IR_SHIFT_CLOCK)] period]
  if {!($period > 0.0)} {
    error "phase clock $::env(IR_SHIFT_CLOCK) has period $period"
  }
  set density [expr {0.5 / $period}]
  set scan_flops [get_cells -filter "ref_name =~ SDF*" *]
  puts "scan flops: [llength $scan_flops], phase clock $::env(IR_SHIFT_CLOCK) of $period"
  if {[llength $scan_flops] == 0} {
    error "no scan flops in $::env(IR_ODB)"
  }
  set_power_activity -pins [get_pins -of_objects $scan_flops -filter "direction == output"] \
    -density $density -duty 0.5
  set_power_activity -input_ports [get_ports scan_in*] -density $density -duty 0.5
  report_power
  write_power $::env(IR_OUT)

} else {

  # Toggle rates of the RTL window, set on the flops that keep their
  # register's name and on the drivers of nets with an RTL name
  set per_ns [sta::time_sta_ui 1e-9]
  set net_index [dict create]
  foreach net [get_nets *] {
    dict set net_index [string map {\\ {}} [get_full_name $net]] $net
  }
  foreach {activity path} $::env(IR_ACTIVITY) {
    set rates [dict create]
    set in [open $activity r]
    while {[gets $in line] >= 0} {
      lassign [split $line "\t"] name rate
      dict set rates $name $rate
    }
    close $in

    set flops 0
    set matched 0
    set done [dict create]
    foreach inst [concat [get_cells -filter "ref_name =~ SDF*" *] [get_cells -filter "ref_name =~ DFF*" *]] {
      incr flops
      set name [string map {\\ {}} [get_full_name $inst]]
      regsub {\$_.*$} $name {} register
      if {![dict exists $rates $register]} {
        continue
      }
      incr matched
      foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set_power_activity -pins $pin -density [expr {[dict get $rates $register] / $per_ns}] -duty 0.5
        dict set done [get_full_name $pin] 1
      }
    }

    set nets 0
    dict for {name rate} $rates {
      if {![dict exists $net_index $name]} {
        continue
      }
      set net [dict get $net_index $name]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {![dict exists $done [get_full_name $pin]]} {
          set_power_activity -pins $pin -density [expr {$rate / $per_ns}] -duty 0.5
          incr nets
        }
      }
    }
    puts "ACTIVITY $activity: $matched of $flops flops by register name, $nets more drivers by net name"
    report_power
    write_power $path
  }
}
