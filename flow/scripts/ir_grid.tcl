# Static drop of one level's VDD and VSS at the given instance power

# No Liberty is read here. PSM takes OpenSTA's own power for every instance
# whose cell has a Liberty view and ignores set_pdnsim_inst_power on it, so one
# library in this session put a hidden load on all its cells.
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
# (PSM-0021). Sheet values from the extraction rules.
set tech [ord::get_db_tech]
[$tech findLayer M8] setResistance 0.336
[$tech findLayer M9] setResistance 0.356
foreach layer {M7 M8 M9} {
  puts [format "SHEET %s %.4f ohm" $layer [[$tech findLayer $layer] getResistance]]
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

# Every instance gets a figure. Database names escape brackets, the table's
# do not.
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

# Each rail is solved with no load first. That solution must be flat, since
# a resistive grid without load has no drop, and ir_drop.py rejects the rail
# if it is not.
# PSM needs both voltages even when it solves one rail (PSM-0079).
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0.0
set nets [expr {[info exists ::env(IR_NETS)] ? $::env(IR_NETS) : {VDD VSS}}]
foreach net $nets {
  set options [list -net $net -error_file $::env(IR_OUT_DIR)/$net.error.rpt]
  if {$::env(IR_SOURCES) ne ""} {
    lappend options -vsrc $::env(IR_OUT_DIR)/$net.vsrc
  }

  set_powers $powered 0.0
  analyze_power_grid {*}$options -voltage_file $::env(IR_OUT_DIR)/$net.noload.csv

  set total [set_powers $powered 1.0]
  puts [format "POWER %s %.6e W" $net $total]
  if {[info exists ::env(IR_EM)] && $::env(IR_EM) ne ""} {
    lappend options -enable_em -em_outfile $::env(IR_OUT_DIR)/$net.em.csv
  }
  analyze_power_grid {*}$options -voltage_file $::env(IR_OUT_DIR)/$net.csv
}
