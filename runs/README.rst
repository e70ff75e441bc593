Runs
====

Each row is a run that decided something. Figures before the clock tree use
ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - commit
   * - R01
     - ``maia_quad``
     - detailed placement
     - +105.8
     - 0
     - not run
     - not run
     - not run
     - 11,347 (macros 7,022, cells and taps 4,325)
     - ``cfd6110``
   * - R02
     - ``maia_bisr``
     - detailed placement
     - +101.6
     - 0
     - not run
     - not run
     - not run
     - 90,673 with the partitions (own cells and taps 2,707)
     - ``cfd6110``
   * - R03
     - both
     - testbench on RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - ``5879919``
   * - R04
     - both
     - scan chains stitched, scan shift simulation
     - +24.2 (top, placed)
     - 0
     - not run
     - not run
     - not run
     -
     - ``171f659``
   * - R05
     - ``maia_quad``
     - detailed route, GDS, views
     - +69.8 (SS, extracted)
     - 0
     - +4.0 (FF, extracted)
     - 0
     - 0
     - 11,553 (cells 4,417)
     - ``afb0146``
   * - R06
     - ``maia_quad``
     - global route (moves of port registers, rejected)
     - +18.8
     - 0
     - -43.0 (FF, global route)
     - 0
     - not run
     - not recorded
     - ``23084af``
   * - R07
     - ``maia_quad``
     - detailed route, hold ECO, GDS, views
     - +66.2 (SS, extracted)
     - 0
     - +1.4 (FF, extracted)
     - 0
     - 0
     - 11,565 (cells 4,429)
     - ``ee78b43``
   * - R08
     - ``maia_bisr``
     - detailed route, hold ECO, GDS, views
     - +20.7 (SS, extracted)
     - 0
     - -3.2 (FF, extracted)
     - 0
     - 0
     - 91,046 with the partitions (cells 2,760)
     - ``b9bea17``
   * - R09
     - both
     - whole sign-off and own checks
     - +63.5 partition, setup met at the top (sign-off)
     - 0
     - +1.4 partition; -30.7 (FF) and -383 (capture, shift) at the top
     - 0
     - partition pass
     - 
     - ``3ac1fc5``, ``b9bea17``
   * - R10
     - ``maia_quad``
     - routed again from the clock tree (port-register branch), whole sign-off
     - +63.6 (SS, extracted)
     - 0
     - +4.9 (FF, extracted)
     - 0
     - 0 (sign-off DRC pass)
     - 21,199 die, cells 4,428
     - scripts of ``5a7ecbd`` with a 5% slew margin at global route
   * - R11
     - both
     - partition routed again from global route (slew margin), top from the floorplan (north strip); whole sign-off and own checks
     - +63.7 partition, +43.0 top (SS, extracted)
     - 0
     - +4.5 partition, -11.9 top (FF, extracted)
     - 0
     - 0 router violations at both levels
     - partition 21,199 die; top 135,451 die (cells 2,885)
     - ``2c56955``
   * - R12
     - both
     - top routed again from its grid (M7 at 5 um, test-mode hold pass, delay-cell and slew ECO with a full reroute); whole sign-off of both levels, SIGNOFF PASS at both, and own checks
     - +64.8 partition, +17.3 top (sign-off)
     - 0
     - +4.3 partition, +7.8 top (sign-off); flat -1.5 (func, FF)
     - 0
     - 0 router violations; sign-off DRC pass at both levels
     - partition 21,199 die; top 135,451 die (cell area 2,881)
     - ``4108d60`` (flow ``adf26b7``)
   * - R13
     - ``maia_bisr``
     - top's ECO again on R12's routed top, paths through a partition pin held to 22 ps; sign-off timing checks and flat timing only
     - +11.1 top (sign-off timing)
     - 0
     - +8.1 top (sign-off timing); flat +0.1 (func, FF)
     - 0
     - 0 router violations
     - top cell area not counted
     - ``10d3b5e``
   * - R14
     - ``maia_bisr``
     - as R13, with every endpoint under the threshold read; whole sign-off of the top, SIGNOFF PASS (30 checks), flat timing and cell mix
     - +5.9 top (sign-off)
     - 0
     - +7.7 top (sign-off); flat +4.0 (func, FF)
     - 0
     - 0 router violations; sign-off DRC pass
     - top cell area 2,881.5
     - ``a9b7775`` (flow ``0effd21``)
   * - R15
     - both
     - release run, ``make signoff SIGNOFF_FLAGS=--release``: both levels built in a clean checkout, SIGNOFF PASS with the release bars at both levels (28 and 29 checks), every own check passes but flat timing; views and record
     - +64.8 partition, +16.2 top (sign-off)
     - 0
     - +4.3 partition, +7.6 top (sign-off); flat -0.3 (func, FF)
     - 0
     - 0 router violations; sign-off DRC pass at both levels
     - partition 21,199 die; top 135,451 die (cell area 2,886.9)
     - ``b63a42a`` (flow ``0effd21``)
   * - R16
     - ``maia_bisr``
     - R15's routed top, ECO again with paths through a partition pin held to 30 ps; sign-off timing checks, flat timing and cell mix only
     - +24.2 top (sign-off timing)
     - 0
     - +7.0 top (sign-off timing); flat +2.0 (func, FF)
     - 0
     - 0 router violations
     - top cell area 2,891.0 (hold buffers 7.85%)
     - ``b0f1409`` with the ECO's boundary threshold at 30 ps
   * - R17
     - both
     - release run of release 1.0, ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout: SIGNOFF PASS with the release bars at both levels (28 and 29 checks), every own check passes, flat timing included; the same layouts as R16's top and R12's partition; views and record
     - +64.8 partition, +24.2 top (sign-off); flat +12.4
     - 0
     - +4.3 partition, +7.0 top (sign-off); flat +2.0 (func, FF)
     - 0
     - 0 router violations; sign-off DRC pass at both levels
     - partition 21,199 die; top 135,451 die (cell area 2,891.0, hold buffers 7.85%)
     - ``3711817``
   * - R18
     - both
     - both levels again after the register port's repair and the test-mode phases of chains 4 to 7: partition SIGNOFF PASS (R17's layout); top SIGNOFF FAIL on clock slew alone (61.3 ps at TT on 3 pins); flat setup -196.9 ps in capture at SS; every other own check passes; views and record
     - +64.8 partition, +44.1 top (sign-off); flat -196.9 (capture, SS)
     - flat -50,666
     - +4.3 partition, +10.4 top (sign-off); flat +6.9 (func, FF)
     - 0
     - 0 router violations; sign-off DRC pass at both levels
     - partition 21,199 die; top 135,451 die (cell area 2,901.5, hold buffers 6.91%)
     - ``270b38f``
   * - R19
     - both
     - R18's routed top through the ECO stage again with ``eco_drivers.tcl`` (partition ``scan_enable`` pins on buffers of their own, clock leaves moved to their loads); final stage and views. Partition SIGNOFF PASS (R17's layout); top SIGNOFF PASS; every own check passes, flat timing included; views and record
     - +64.8 partition, +42.5 top (sign-off); flat +46.9 (func, SS), +74.7 (capture, SS)
     - 0
     - +4.3 partition, +8.4 top (sign-off); flat +6.9 (func, FF)
     - 0
     - 0 router violations; sign-off DRC pass at both levels
     - partition 21,199 die; top 135,451 die (cell area 2,902.1, hold buffers 6.91%)
     - ``d6488c1`` (layout, partition sign-off), ``1c6e333`` (top sign-off)
