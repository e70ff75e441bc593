source $::env(FLOW_SCRIPTS)/setup.tcl

read_db 3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_enable] getNet]
if {$scan_enable eq "NULL"} {
  error "scan: port scan_enable drives no net"
}

proc excluded {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# DFFHQNx<n> becomes SDFHx<n> of the same Vt, in place. SI is tied to the
# flop's own QN until the chains are stitched, which gives QN about the load
# of its chain successor and keeps SI off a floating net.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[excluded $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no SDFHx${drive}_ASAP7_75t_$vt for $name"
  }

  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set qn [dict get $nets QN]
  if {$qn eq "NULL"} {
    set qn [odb::dbNet_create $block ${name}_qn]
    [$scan_inst findITerm QN] connect $qn
  }
  [$scan_inst findITerm SI] connect $qn
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation [lindex $location 0] [lindex $location 1]
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

connect_supplies
puts "scan: $swapped flops swapped to SDFH, $kept left as DFFHQN by SCAN_EXCLUDE"

write_db 4_scan.odb
