# North strip supply, sourced by pdn.tcl at the top
#
# The fail-vector pins run on M5 from the north edge to the partitions'
# pins, 0.827 um apart, and at the 4.32 um pitch of the M5 and M6 straps 53
# of them would fall inside a strap pair. The strip therefore has no M5 or
# M6 at all. Its rails are fed from the M7 straps above by stacks of single
# vias, each placed on an M5 track clear of the pins.

set block [ord::get_db_block]
set tech [ord::get_db_tech]

set strip_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "maia_quad"} {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
  }
}
set core_top [[$block getCoreArea] yMax]

# Supply shapes on M3 to M6 out of the strip
set cleared 0
set trimmed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    # Destroying a shape while its set is walked skips the next one
    set shapes [$swire getWires]
    foreach sbox $shapes {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set top [[$via getTopLayer] getName]
        set centre [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {$top in {M3 M4 M5 M6 M7} && $centre > $strip_bottom} {
          odb::dbSBox_destroy $sbox
          incr cleared
        }
        continue
      }
      set layer [$sbox getTechLayer]
      if {[$layer getName] ni {M3 M4 M5 M6} || [$sbox yMax] <= $strip_bottom} {
        continue
      }
      if {[$sbox yMin] >= $strip_bottom} {
        odb::dbSBox_destroy $sbox
        incr cleared
        continue
      }
      lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox getWireShapeType]] x_min y_min x_max shape
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $layer $x_min $y_min $x_max $strip_bottom $shape
      incr trimmed
    }
  }
}

# The supply pins that pdngen gave the removed M6 straps at the die's edges.
# A pin holds all its net's shapes, so it is made again without them.
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      set dropped 0
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] in {M5 M6} && [$box yMin] >= $strip_bottom} {
          incr dropped
        } else {
          lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {$dropped == 0} {
        continue
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach box $kept {
        odb::dbBox_create $bpin {*}$box
      }
      $bpin setPlacementStatus $status
      incr cleared $dropped
    }
  }
}
puts "north strip: $cleared supply shapes removed, $trimmed straps cut at [microns $strip_bottom] um"

# pdngen ends each M7 strap at its last M6 crossing, 1.2 to 1.6 um below the
# core's top, which left the strip's top five rows without a supply (R11).
# The straps run on to cover the top rail's via.
set strap_top [expr {$core_top + [dbu 0.06]}]
set extended 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set shapes [$swire getWires]
    foreach sbox $shapes {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M7"} {
        continue
      }
      if {[$sbox yMax] <= $strip_bottom || [$sbox yMax] >= $strap_top} {
        continue
      }
      lassign [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox getWireShapeType]] layer x_min y_min x_max shape
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $layer $x_min $y_min $x_max $strap_top $shape
      incr extended
    }
  }
}
puts "north strip: $extended M7 straps extended to [microns $strap_top] um"

# North pins' M5 tracks
set pin_centres {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] >= [[$block getDieArea] yMax]} {
        lappend pin_centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
set pin_centres [lsort -integer $pin_centres]

proc pin_clearance {x} {
  set nearest 1e12
  foreach centre $::pin_centres {
    set nearest [expr {min($nearest, abs($centre - $x))}]
  }
  return $nearest
}

# Stack layers, each with a pad that meets the layer's minimum area
set stack {}
foreach {via_name layer width height} {
  VIA23 M3 0.018 0.080
  VIA34 M4 0.100 0.024
  VIA45 M5 0.024 0.100
  VIA56 M6 0.100 0.032
  VIA67 {} 0 0
} {
  lappend stack [list [$tech findVia $via_name] $layer [dbu $width] [dbu $height]]
}

# A stack where each M7 strap crosses a rail of its own net in the strip
set track_pitch [dbu 0.048]
set track_offset [dbu 0.012]
set clearance [dbu 0.096]
set stacks 0
set skipped 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      set centre [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {$layer eq "M2" && $centre > $strip_bottom && $centre <= $core_top} {
        lappend rails $centre
      }
      if {$layer eq "M7" && [$sbox yMax] > $strip_bottom} {
        lappend straps [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
  set swire [lindex [$net getSWires] 0]
  foreach strap $straps {
    lassign $strap strap_left strap_right

    # The M5 track in the strap farthest from every pin
    set best ""
    set best_clearance 0
    set x [expr {(($strap_left + [dbu 0.06] - $track_offset) / $track_pitch + 1) * $track_pitch + $track_offset}]
    while {$x <= $strap_right - [dbu 0.06]} {
      set distance [pin_clearance $x]
      if {$distance > $best_clearance} {
        set best $x
        set best_clearance $distance
      }
      incr x $track_pitch
    }
    if {$best eq "" || $best_clearance < $clearance} {
      incr skipped
      continue
    }
    foreach y [lsort -integer -unique $rails] {
      foreach level $stack {
        lassign $level via layer width height
        odb::dbSBox_create $swire $via $best $y STRIPE
        if {$layer ne ""} {
          odb::dbSBox_create $swire [$tech findLayer $layer] \
            [expr {$best - $width / 2}] [expr {$y - $height / 2}] \
            [expr {$best + $width / 2}] [expr {$y + $height / 2}] STRIPE
        }
      }
      incr stacks
    }
  }
}
puts "north strip: $stacks via stacks from M7 to the rails, $skipped straps without a clear track"
if {$stacks == 0} {
  error "north strip: no via stack reaches the strip's rails"
}
