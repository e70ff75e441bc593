source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl

load_corners 7_stitch.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Port buffers
# Every port that switches must meet a buffer first. Placement left
# cfg_hold, fv_valid, scan_enable and sum_ready on logic, and the stitched
# chains scan_out[0] and scan_out[2].
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# At the top, each fail-vector port meets its buffer in the north strip,
# straight above the partition pin that it serves, in the committed pin
# order. The strip's placement blockage is lifted for them.
if {[info exists ::env(QUAD_VIEWS)]} {
  set strip_bottom 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "maia_quad"} {
      set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] yMin] >= $strip_bottom} {
      odb::dbBlockage_destroy $blockage
    }
  }
  set row_height [dbu 0.27]
  set site_width [dbu 0.054]
  set core_top [[$block getCoreArea] yMax]
  set strip_rows [expr {($core_top - $strip_bottom) / $row_height}]
  set buffer_y [expr {$strip_bottom + ($strip_rows / 2) * $row_height}]
  set placed 0
  foreach bterm [$block getBTerms] {
    set port_net [$bterm getNet]
    set iterms [$port_net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set buffer [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set inner_net [expr {[$bterm getIoType] eq "INPUT" ? [[$buffer findITerm Y] getNet] : [[$buffer findITerm A] getNet]}]
    set inner {}
    foreach iterm [$inner_net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        lappend inner $iterm
      }
    }
    if {[llength $inner] != 1 || ![[[[lindex $inner 0] getInst] getMaster] isBlock]} {
      continue
    }
    set port_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pin_box [[lindex $inner 0] getBBox]
    if {[$port_box yMin] < $core_top || abs([$pin_box xMin] - [$port_box xMin]) > [dbu 2.0]} {
      continue
    }
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set x [expr {(($pin_x - [[$buffer getMaster] getWidth] / 2) / $site_width) * $site_width}]
    $buffer setLocation $x $buffer_y
    $buffer setPlacementStatus PLACED
    incr placed
  }
  puts "cts: $placed fail-vector port buffers in the north strip at [microns $buffer_y] um"
}

# Scan enable tree
# repair_design in placement left scan_enable as a chain of about 50 buffers,
# 2 ns at SS, where capture leaves it 1 ns. The chain is replaced by a tree
# of leaf buffers over 20 um tiles and one buffer for each 3 x 3 tiles.
set tiles {}
set mids {}
set port_loads [[[$block findBTerm scan_enable] getNet] getITerms]
if {[llength $port_loads] != 1} {
  error "cts: scan_enable has [llength $port_loads] loads after buffer_ports"
}
set root [[[lindex $port_loads 0] getInst] findITerm Y]
set root_net [$root getNet]
set chain {}
set sinks {}
set nets [list $root_net]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend chain $inst
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $chain {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "cts: scan_enable chain of [llength $chain] buffers removed, [llength $sinks] loads"

# Nets are named apart from their buffers. A SPEF node of a net named like
# an instance (scan_enable_leaf_8:110) is read as a pin of that instance.
set tile [dbu 20.0]
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set key [expr {[$box xMin] / $tile}],[expr {[$box yMin] / $tile}]
  dict lappend tiles $key $iterm
}
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set mid_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set index 0
dict for {key loads} $tiles {
  lassign [split $key ,] column row
  set group [expr {$column / 3}],[expr {$row / 3}]
  if {![dict exists $mids $group]} {
    set mid [odb::dbInst_create $block $mid_master scan_enable_mid_$index]
    set mid_net [odb::dbNet_create $block scan_enable_group_$index]
    [$mid findITerm A] connect $root_net
    [$mid findITerm Y] connect $mid_net
    $mid setLocation [expr {(3 * ($column / 3) + 1) * $tile}] [expr {(3 * ($row / 3) + 1) * $tile}]
    $mid setPlacementStatus PLACED
    dict set mids $group $mid_net
  }
  set leaf [odb::dbInst_create $block $leaf_master scan_enable_leaf_$index]
  set leaf_net [odb::dbNet_create $block scan_enable_tile_$index]
  [$leaf findITerm A] connect [dict get $mids $group]
  [$leaf findITerm Y] connect $leaf_net
  foreach iterm $loads {
    $iterm connect $leaf_net
  }
  $leaf setLocation [expr {$column * $tile + $tile / 2}] [expr {$row * $tile + $tile / 2}]
  $leaf setPlacementStatus PLACED
  incr index
}
puts "cts: scan_enable tree of [dict size $mids] mid and [dict size $tiles] leaf buffers"
connect_supplies

# Legalize the new buffers before the tree is built
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement
repair_design

# The tree builder balances the macros on a tree of their own, apart from the
# registers that drive their 690 inputs. Their clock pins come off the net
# here and go back on the register tree once it is built. The partitions at
# the top stay on their clock muxes.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    lappend macro_pins $iterm
    $iterm disconnect
  }
}

# Register tree
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L

# Each macro gets a BUFx12 of its own beside its clock pin (the pin takes
# 25 fF), fed from the input of the tree buffer two levels above the leaf
# buffer nearest to it. A leaf counts when only buffers, up to the port or
# the clock mux at the top, lie ahead of it. The macro is then clocked ahead of the registers
# around it. Hung straight on a tree net, or on a BUFx4 one level lower, it
# came 20 to 40 ps after them.
proc ungated {buffer} {
  for {set level 0} {$level < 32} {incr level} {
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set buffer [$driver getInst]
    if {[string match *_mux.u_mux [$buffer getName]]} {
      return 1
    }
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      return 0
    }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set leaf 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  if {$leaf && [ungated $inst]} {
    lappend leaves $inst
  }
}
puts "cts: [llength $leaves] ungated leaf buffers"

set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach iterm $macro_pins {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e12
  foreach inst $leaves {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set feed [$best findITerm A]
  foreach level {1 2} {
    set driver [[$feed getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      set feed [[$driver getInst] findITerm A]
    }
  }
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$feed getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Beside the pin, outside the macro halo
  set macro_box [[$iterm getInst] getBBox]
  set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  set x [expr {$pin_x + $side * [dbu [expr {$::env(MACRO_HALO) + 1.0}]]}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s through %s, leaf %s" [[$iterm getInst] getName] [[$feed getNet] getName] [$buffer getName] [$best getName]]
  incr index
}
connect_supplies

# Timing against the built tree. The SDC picks the register nearest the mean
# clock arrival as the reference of the port delays, so it is read once the
# tree has parasitics.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints
if {[info exists ::env(QUAD_VIEWS)]} {
  source $::env(FLOW_SCRIPTS)/partition_delay.tcl
  read_constraints
}
file mkdir reports
sta::redirect_file_begin reports/8_latency.rpt
report_clock_latency -include_internal_latency
sta::redirect_file_end
report_stage 8_cts_tree

source $::env(FLOW_SCRIPTS)/port_skew.tcl

# Setup first, then hold with the HB delay cells, which the platform bars
# everywhere else
repair_timing -setup -setup_margin 10 -max_passes 20 -verbose
set hold_cells [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 20 -verbose
set_dont_use $hold_cells

# Legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_stage 8_cts

write_db 8_cts.odb
