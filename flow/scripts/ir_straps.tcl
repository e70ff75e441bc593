# Supply straps of the top grid, one line each, in um
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

set die [$block getDieArea]
puts [format "DIE %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] \
  [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name in $::env(IR_ODB)"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni $::env(IR_LAYERS)} {
        continue
      }
      puts [format "STRAP %s %s %.3f %.3f %.3f %.3f" $net_name $layer \
        [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
        [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
    }
  }
}
