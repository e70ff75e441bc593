# Stage gate: constraints, macros and supplies of a placed database

set block [ord::get_db_block]
set faults {}

# Constraints that matched nothing, as load_stage recorded them
foreach line [split $::sdc_log "\n"] {
  if {[regexp {not found|matched no|no objects} $line]} {
    lappend faults "sdc: $line"
  }
}

# Unconstrained endpoints and unclocked registers, with scan_enable and
# test_mode held as the SDC holds them (the flow frees them for repair)
set_case_analysis 0 [get_ports {scan_enable test_mode}]
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
unset_case_analysis [get_ports {scan_enable test_mode}]
set allowed {}
if {[info exists ::env(GATE_ALLOW_UNCONSTRAINED)]} {
  set allowed $::env(GATE_ALLOW_UNCONSTRAINED)
}
set excused 0
foreach line [split $setup_log "\n"] {
  set text [string trim $line]
  if {$text eq "" || [regexp {^Warning: There are [0-9]+ unconstrained endpoints\.$} $text]} {
    continue
  }
  if {$allowed ne "" && [regexp "^($allowed)\$" $text]} {
    incr excused
    continue
  }
  lappend faults "check_setup: $line"
}
if {$excused > 0} {
  puts "GATE NOTE $excused unconstrained endpoints excused by GATE_ALLOW_UNCONSTRAINED"
}

# Macros: placed, fixed, in the core, never turned, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro $name is turned to [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Every supply pin on a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend faults "[expr {$unconnected - 10}] more supply pins are not on a supply net"
}

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "GATE FAIL $fault"
  }
  error "stage gate: [llength $faults] faults"
}
puts "GATE PASS [llength $macros] macros, no unconstrained endpoint, every supply pin connected"
