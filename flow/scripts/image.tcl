# Placement picture, drawn by the KLayout module from a shape list of the
# database. The GUI of this build cannot write images offscreen.

if {![info exists stage]} {
  set stage 6_detail_place
}
read_db $stage.odb
set block [ord::get_db_block]
set shapes [open $stage.shapes w]

proc rect {box} {
  return "[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}

puts $shapes "design\t[$block getName]\t[$block getDefUnits]"
puts $shapes "die\t[rect [$block getDieArea]]"
puts $shapes "core\t[rect [$block getCoreArea]]"

# Cells and blocks, without fillers and taps
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind [expr {[string match fakeram* [$master getName]] ? "macro" : "partition"}]
    puts $shapes "block\t[$inst getName]\t[$master getName]\t$kind\t[rect [$inst getBBox]]"
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    puts $shapes "inst\t[$inst getId]\t[$inst getName]\t[rect [$inst getBBox]]"
  }
}

# Connections, for the unit of unnamed logic. Clock, scan enable and other
# wide nets would join every unit, so they are left out.
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > 24} {
    continue
  }
  puts $shapes "net\t[join [lmap iterm $iterms {[$iterm getInst] getId}] \t]"
}

# Routing
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        puts $shapes "wire\t[[$shape getTechLayer] getName]\t[rect $shape]"
      }
    }
  }
}

# Supply straps of the bump grid
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M7 M8 M9}} {
        puts $shapes "strap\t[[$box getTechLayer] getName]\t[rect $box]"
      }
    }
  }
}

# Regions and placement blockages
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $shapes "region\t[$region getName]\t[rect $box]"
  }
}
foreach blockage [$block getBlockages] {
  puts $shapes "blockage\t[expr {[$blockage isSoft] ? "soft" : "hard"}]\t[rect [$blockage getBBox]]"
}
close $shapes

puts [exec $::env(PYTHON_EXE) $::env(FLOW_SCRIPTS)/layout_picture.py $stage.shapes $stage.png 2>@1]
file delete $stage.shapes
