# Static drop of one level's VDD and VSS at the given instance power

set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl

# One SS library sets the units (kohm) that set_layer_rc is given in
read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]] 0]
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
puts [format "DIE %.3f %.3f" [expr {[$die dx] / $units}] [expr {[$die dy] / $units}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "BLOCK %s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / $units}] \
      [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
  }
}

# PSM joins a macro's supply pin to the grid at the centre of each pin shape.
# The partition's M6 pins run across its whole width, and the RAMs' M4 pins
# across theirs, so all of a block's current would enter on its centre line.
# Short pieces of each pin every 2 um, added in this session only, let the
# current enter along the whole pin, as the block's own grid delivers it.
set masters [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
}
set step [expr {round(2.0 * $units)}]
set pieces 0
dict for {master_name master} $masters {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      set shapes {}
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      foreach shape $shapes {
        lassign $shape layer x_min y_min x_max y_max
        if {$x_max - $x_min >= $y_max - $y_min} {
          for {set x [expr {$x_min + $step / 2}]} {$x < $x_max} {incr x $step} {
            odb::dbBox_create $mpin $layer [expr {$x - 50}] $y_min [expr {$x + 50}] $y_max
            incr pieces
          }
        } else {
          for {set y [expr {$y_min + $step / 2}]} {$y < $y_max} {incr y $step} {
            odb::dbBox_create $mpin $layer $x_min [expr {$y - 50}] $x_max [expr {$y + 50}]
            incr pieces
          }
        }
      }
    }
  }
}
puts "SPLIT $pieces pin pieces on [dict keys $masters]"

# M8 and M9 have no resistance in the platform, which stops the analysis
# (PSM-0021). Values per um of minimum width, from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach layer {M7 M8 M9} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  puts [format "SHEET %s %.4f ohm" $layer [$tech_layer getResistance]]
}

# Instance power
set powered [dict create]
set in [open $::env(IR_POWER) r]
gets $in
while {[gets $in line] >= 0} {
  lassign [split $line "\t"] name power
  dict set powered $name $power
}
close $in

# Every instance gets a figure, so that none falls back to STA. Database
# names escape brackets, the table's do not.
proc set_powers {powered scale} {
  set total 0.0
  set missing [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set key [string map {\\ {}} [$inst getName]]
    set power 0.0
    if {[dict exists $powered $key]} {
      set power [expr {[dict get $powered $key] * $scale}]
    } elseif {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} {
      dict incr missing [[$inst getMaster] getName]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total [expr {$total + $power}]
  }
  if {[dict size $missing] > 0} {
    error "instances without a power figure, by master: $missing"
  }
  return $total
}

# Each rail is solved twice: with no load, whose result shows the solver's
# own error on the thin rails, and with the load.
foreach {net voltage} [list VDD $::env(IR_SUPPLY) VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  set options [list -net $net -error_file $::env(IR_OUT_DIR)/$net.error.rpt]
  if {$::env(IR_SOURCES) ne ""} {
    lappend options -vsrc $::env(IR_OUT_DIR)/$net.vsrc
  }

  set_powers $powered 0.0
  analyze_power_grid {*}$options -voltage_file $::env(IR_OUT_DIR)/$net.noload.csv

  set total [set_powers $powered 1.0]
  puts [format "POWER %s %.6e W" $net $total]
  analyze_power_grid {*}$options -voltage_file $::env(IR_OUT_DIR)/$net.csv
}
