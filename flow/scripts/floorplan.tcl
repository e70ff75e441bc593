source $::env(FLOW_SCRIPTS)/setup.tcl

read_lefs
read_libs SS
read_verilog 1_synth.v
link_design $design
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set halo $::env(MACRO_HALO)
set site_width 0.054
set row_height 0.27

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Macros of one kind, in the order of the unit index in their names
proc instances_of {master_pattern {name_pattern *}} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] &&
        [string match $name_pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set found {}
  foreach name [lsort -dictionary $names] {
    lappend found [$block findInst $name]
  }
  return $found
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Pin order from the committed file, west to east
set north_pins {}
set order_file [open $::env(PIN_ORDER)]
foreach line [split [read $order_file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend north_pins $line
  }
}
close $order_file

# Cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

if {$design eq "maia_quad"} {

  # Five macros in one tier, count pairs facing their channels
  set count_macros {}
  foreach inst [instances_of fakeram_256x128] {
    if {![string match $::env(RETENTION_MACRO) [$inst getName]]} {
      lappend count_macros $inst
    }
  }
  set retention_macros [instances_of fakeram_256x128 $::env(RETENTION_MACRO)]
  if {[llength $count_macros] != 4 || [llength $retention_macros] != 1} {
    error "floorplan: expected 4 count macros and 1 retention macro, found [llength $count_macros] and [llength $retention_macros]"
  }
  set macro_width [microns [[[lindex $count_macros 0] getMaster] getWidth]]
  set macro_height [microns [[[lindex $count_macros 0] getMaster] getHeight]]
  set channel $::env(MACRO_CHANNEL)
  set tier_width [expr {5 * $macro_width + 3 * $channel}]

  # Core from the netlist, widened if the tier needs it
  set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
  set width [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
  set width [expr {max($width, $tier_width + 2 * $halo)}]
  set height [expr {$core_area / $width}]
  set width [expr {ceil($width / $site_width) * $site_width}]
  set height [expr {ceil($height / (2 * $row_height)) * 2 * $row_height}]
  puts [format "floorplan: core %.3f x %.3f um, tier %.2f um" $width $height $tier_width]

  # The core stays two rows inside the die. Rails that reach the die edge
  # would become M1 and M2 supply pins of the block.
  set edge [expr {2 * $row_height}]
  set die_width [expr {$width + 2 * $edge}]
  set die_height [expr {$height + 2 * $edge}]
  initialize_floorplan -site asap7sc7p5t -die_area "0 0 $die_width $die_height" \
    -core_area "$edge $edge [expr {$edge + $width}] [expr {$edge + $height}]"
  source $platform_dir/openRoad/make_tracks.tcl

  # Pins face west in R0 and east in MY.
  set x [snap [expr {$edge + ($width - $tier_width) / 2}] $site_width]
  set y [snap [expr {$edge + $halo}] $row_height]
  set tier [list \
    [lindex $count_macros 0] MY $channel \
    [lindex $count_macros 1] R0 0 \
    [lindex $count_macros 2] MY $channel \
    [lindex $count_macros 3] R0 0 \
    [lindex $retention_macros 0] MY $channel]
  foreach {inst orient gap} $tier {
    place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orient
    set x [expr {$x + $macro_width + $gap}]
  }

  # North edge, fv_* in the committed order
  set fv_pins {}
  foreach pin $north_pins {
    regsub {^fv[0-9]+_} $pin fv_ pin
    if {[lsearch -exact $fv_pins $pin] < 0} {
      lappend fv_pins $pin
    }
  }
  set margin 2.0
  set pitch [expr {($die_width - 2 * $margin) / ([llength $fv_pins] - 1)}]
  set x $margin
  foreach pin $fv_pins {
    place_pin -pin_name $pin -layer M5 -location "[snap $x 0.048] $die_height" -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }

  # South edge, summary link in the middle
  set middle [expr {$die_width / 2}]
  set_io_pin_constraint -pin_names [port_names sum_*] -region bottom:[expr {$middle - 30}]-[expr {$middle + 30}]
  set other_pins {}
  foreach name [port_names *] {
    if {![string match fv_* $name] && ![string match sum_* $name]} {
      lappend other_pins $name
    }
  }
  set_io_pin_constraint -pin_names $other_pins -region bottom:*

} else {

  # Partitions along the north edge, summary strip below
  set partitions [instances_of maia_quad]
  if {[llength $partitions] != 4} {
    error "floorplan: expected 4 partitions, found [llength $partitions]"
  }
  set quad_master [[lindex $partitions 0] getMaster]
  set quad_width [microns [$quad_master getWidth]]
  set quad_height [microns [$quad_master getHeight]]
  set gap $::env(PARTITION_GAP)
  set row_width [expr {4 * $quad_width + 3 * $gap}]

  set north_strip $::env(NORTH_STRIP)
  set height [expr {$quad_height + $::env(STRIP_HEIGHT) + $north_strip}]
  set width [expr {max($height * $::env(BLOCK_ASPECT), $row_width + 2 * $::env(PARTITION_END))}]
  set width [expr {ceil($width / $site_width) * $site_width}]
  set height [expr {ceil($height / (2 * $row_height)) * 2 * $row_height}]
  set end [expr {($width - $row_width) / 2}]
  puts [format "floorplan: core %.3f x %.3f um, partition %.3f x %.3f um, ends %.2f um" \
    $width $height $quad_width $quad_height $end]

  # The rows stop two rows short of the south and north edges: the VSS rail
  # of a row on the die edge gets no via stack, and 30 cells on it were left
  # unconnected.
  initialize_floorplan -site asap7sc7p5t -die_area "0 0 $width $height" \
    -core_area "0 [expr {2 * $row_height}] $width [expr {$height - 2 * $row_height}]"
  source $platform_dir/openRoad/make_tracks.tcl

  # Quadrant 0 at the west. Above the partitions a strip of rows holds the
  # fail-vector port buffers, and nothing else is placed there.
  set quad_y [expr {$height - $north_strip - $quad_height}]
  # A soft blockage keeps global placement out, while the taps and end caps
  # that the rows get stay legal in it.
  set strip_blockage [odb::dbBlockage_create $block 0 [dbu [expr {$quad_y + $quad_height}]] [dbu $width] [dbu $height]]
  $strip_blockage setSoft
  set quadrant 0
  foreach inst $partitions {
    set quad_x($quadrant) [snap [expr {$end + $quadrant * ($quad_width + $gap)}] $site_width]
    place_macro -macro_name [$inst getName] -location "$quad_x($quadrant) $quad_y" -orientation R0
    incr quadrant
  }

  # Partition pin positions from its abstract
  set sum_left $quad_width
  set sum_right 0
  foreach mterm [$quad_master getMTerms] {
    set box [[lindex [$mterm getMPins] 0] getBBox]
    set pin_x([$mterm getName]) [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[string match sum_* [$mterm getName]]} {
      set sum_left [expr {min($sum_left, $pin_x([$mterm getName]))}]
      set sum_right [expr {max($sum_right, $pin_x([$mterm getName]))}]
    }
  }

  # Top north pins straight over the partition pins
  foreach pin $north_pins {
    if {![regexp {^fv([0-9]+)_(.*)$} $pin -> quadrant field]} {
      error "floorplan: bad north pin $pin"
    }
    set x [expr {$quad_x($quadrant) + $pin_x(fv_$field)}]
    place_pin -pin_name $pin -layer M5 -location "$x $height" -force_to_die_boundary
  }

  # Summary macro under its own partition, record buffer in the middle
  set summary_macros [instances_of fakeram_256x64]
  set record_macros [instances_of fakeram7_128x64]
  if {[llength $summary_macros] != 4 || [llength $record_macros] != 1} {
    error "floorplan: expected 4 summary macros and 1 record buffer, found [llength $summary_macros] and [llength $record_macros]"
  }
  set strip_y [expr {($quad_y - 42.0) / 2}]
  set quadrant 0
  foreach inst $summary_macros {
    set x [expr {$quad_x($quadrant) + ($sum_left + $sum_right) / 2 + 4.0}]
    place_macro -macro_name [$inst getName] -location "[snap $x $site_width] [snap $strip_y $row_height]" -orientation R0
    incr quadrant
  }
  set record [lindex $record_macros 0]
  set record_width [microns [[$record getMaster] getWidth]]
  set x [expr {$width / 2 - $record_width / 2}]
  place_macro -macro_name [$record getName] -location "[snap $x $site_width] [snap [expr {2 * $halo}] $row_height]" -orientation R0

  # South pins: register port at the west, fuse link in the middle
  set middle [expr {$width / 2}]
  set_io_pin_constraint -pin_names [port_names reg_*] -region bottom:0-[expr {$end - 2}]
  set_io_pin_constraint -pin_names [port_names fuse_*] -region bottom:[expr {$middle - 25}]-[expr {$middle + 5}]
  set_io_pin_constraint -pin_names {clk rst_n test_mode scan_enable} -region bottom:[expr {$middle - 60}]-[expr {$middle - 25}]

  # Scan ports under the partition whose chains they carry, between the ends
  # of its own scan pins. Placed all together right of the middle, the
  # partitions' chains crossed up to 280 um of the strip and reached quadrant
  # 0 with 474 ps of slew. Chains 0 to 7 are the top's and go between
  # quadrants 2 and 3, 8 to 15 are quadrant 0's, and so on.
  set scan_left $quad_width
  set scan_right 0
  foreach name [array names pin_x scan_*] {
    set scan_left [expr {min($scan_left, $pin_x($name))}]
    set scan_right [expr {max($scan_right, $pin_x($name))}]
  }
  for {set quadrant 0} {$quadrant < 4} {incr quadrant} {
    set names {}
    for {set chain [expr {8 + 8 * $quadrant}]} {$chain < 16 + 8 * $quadrant} {incr chain} {
      lappend names scan_in\[$chain\] scan_out\[$chain\]
    }
    set_io_pin_constraint -pin_names $names \
      -region bottom:[expr {$quad_x($quadrant) + $scan_left}]-[expr {$quad_x($quadrant) + $scan_right}]
  }
  set names {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend names scan_in\[$chain\] scan_out\[$chain\]
  }
  set_io_pin_constraint -pin_names $names \
    -region bottom:[expr {$quad_x(2) + $scan_right + 5}]-[expr {$quad_x(3) + $scan_left - 5}]
}

place_pins -hor_layers M4 -ver_layers M5 -exclude top:* -exclude left:* -exclude right:*

# Rows cut around the macros, then taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_[vt_tag [lindex $::env(ASAP7_USE_VT) 0]] \
  -endcap_master TAPCELL_ASAP7_75t_[vt_tag [lindex $::env(ASAP7_USE_VT) 0]] \
  -halo_width_x $halo -halo_width_y $halo

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

write_db 2_floorplan.odb
