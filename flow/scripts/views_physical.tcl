source $::env(FLOW_SCRIPTS)/setup.tcl

set out $::env(VIEWS_OUT)
set work $::env(VIEWS_WORK)
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# Netlists
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_physical.v

# Abstract for the level above
if {[info exists ::env(VIEWS_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}

# Outline, pins and supply straps, for the post-processing in views.py
set table [open $work/${design}_shapes.txt w]
set die [$block getDieArea]
puts $table [format "die %.4f %.4f %.4f %.4f" [microns [$die xMin]] [microns [$die yMin]] \
  [microns [$die xMax]] [microns [$die yMax]]]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $table [format "pin %s %s %s %s %.4f %.4f %.4f %.4f" [$bterm getName] [$bterm getIoType] \
        [$bterm getSigType] [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      puts $table [format "strap %s %s %s %.4f %.4f %.4f %.4f" [$net getName] [$net getSigType] \
        [[$wire getTechLayer] getName] [microns [$wire xMin]] [microns [$wire yMin]] \
        [microns [$wire xMax]] [microns [$wire yMax]]]
    }
  }
}
close $table
