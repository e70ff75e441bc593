source $::env(FLOW_SCRIPTS)/setup.tcl

read_db 2_floorplan.odb
set halo $::env(MACRO_HALO)

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

if {$design eq "maia_quad"} {

  # Rails to M6, supply pins on the M6 straps
  define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Macro supply pins on M4 under the M5 straps
  define_pdn_grid -name macros -macro -cells fakeram_256x128 -voltage_domains CORE \
    -halo "$halo $halo $halo $halo"
  add_pdn_connect -grid macros -layers {M4 M5}

} else {

  # Bumps of each rail on a 50 um grid, the rails half a pitch apart in x and
  # y. The M8 and M9 straps run under the bump rows, VSS first (about 24 um
  # from the core's corner) and VDD 25 um further on. scripts/gen_bumps.py
  # reads the bump points back from the straps for the IR analysis.
  set bump_pitch $::env(BUMP_PITCH)
  set bump_strap 1.6
  set bump_offset [expr {$bump_pitch / 2 - $bump_strap / 2}]
  set bump_spacing [expr {$bump_pitch / 2 - $bump_strap}]

  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5
  # M7 at 5 um per rail: at 10 um the current of the south strip's lower
  # half ran 26 to 48 um down single 0.544 um straps to the record buffer's
  # RAM (the top's worst VDD drop, R09), and sign-off feeds each partition at
  # its M6 pins' centres, where the M7 crossings carry the partition's
  # current (5 to 12 mV at the pins, R09). M7 may be no wider than 0.64 um.
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {2.5 - 0.544}] -pitch 5.0 -offset 2.5
  add_pdn_stripe -grid core -layer M8 -width $bump_strap -spacing $bump_spacing -pitch $bump_pitch -offset $bump_offset

  # The summary strip holds the record buffer and the summary macros, and
  # its far corners lay 25 um from an M8 strap of each rail. A pair of
  # narrower straps 12.5 um above the core's edge and another 25 um above
  # that halve the distance. Only the bump straps carry bumps.
  set strip_strap 1.2
  set strip_pair [expr {2 * $strip_strap + 0.8}]
  add_pdn_stripe -grid core -layer M8 -width $strip_strap -spacing 0.8 -pitch [expr {$bump_pitch / 2}] \
    -number_of_straps 2 -offset [expr {$bump_pitch / 4 - $strip_pair / 2}]
  add_pdn_stripe -grid core -layer M9 -width $bump_strap -spacing $bump_spacing -pitch $bump_pitch -offset $bump_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # The default via arrays break V6 and V8 spacing above M6.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Partitions join from their M6 pins
  define_pdn_grid -name partitions -macro -cells maia_quad -voltage_domains CORE \
    -halo "$halo $halo $halo $halo"
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

  define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram7_128x64} -voltage_domains CORE \
    -halo "$halo $halo $halo $halo"
  add_pdn_connect -grid macros -layers {M4 M5}
}

pdngen

if {$design eq "maia_bisr"} {
  source $::env(FLOW_SCRIPTS)/pdn_strip.tcl
}

write_db 3_pdn.odb
