R19: the top's ECO mends clock slew and flat capture setup
==========================================================

R19 closes the two misses of R18 with a scripted ECO on R18's routed top,
added to the flow as ``eco_drivers.tcl``, which the top's ECO stage sources
(``d6488c1``). The partition and every stage of the top up to detailed
routing are R18's: only the ECO stage, the final stage and the views were
built again. Both levels end **SIGNOFF PASS** and every own check passes,
flat timing included.

Causes
------

Flat capture setup (design review finding 32). In R18 ``scan_enable`` reached
``u_quad1``'s pin 355 ps after the port at SS::

  scan_enable (port)        2504.4
  wire718/Y                 2568.3   BUFx16f at (222.2, 14.6) um
  wire3843/Y, wire5110/Y    2651.7   westward, to x = 174 um
  scan_enable_mid_16/Y      2720.1   at (140, 20) um
  scan_enable_leaf_16/Y     2827.7   BUFx4, 24 loads, 177.1 ps of slew
  u_quad1/scan_enable       2859.1   pin at (219.6, 55.1) um
  u_quad1/input2130/Y       2972.3   113.2 ps behind a 195 ps slew

The clock tree stage builds ``scan_enable``'s tree over 20 um tiles keyed by
each load instance's lower left corner. For a partition that corner lies
about 58 um west of its ``scan_enable`` pin, so each partition pin hung on the
leaf of a far tile (``u_quad1``'s pin on the tile at x = 160 um). The
partition's timing views are written in ``func``, where ``scan_enable`` is
held at 0, and carry no arc for it, so neither the flow nor the top's
sign-off, which reads the partitions through those views, timed this path.
Only flat timing does. R17 passed it by 12.4 ps on a different placement of
the same tree.

Clock slew (design review finding 33). The tree stage left
``clkbuf_2_3__f_u_reg_file.g_bus[0].u_bus.bank_clk`` at x = 178.6 um with its
sinks at 100.6 to 147.4 um. Sign-off read the far pins at 61.2 to 61.3 ps at
TT. The ECO's TT session reads the detailed route, where the same pins read
51.7 to 51.8 ps: the ECO routes every net again from its guides, and that
reroute gave this net a longer wire in R18. A TT session like the ECO's, on
R19's final database with the final stage's extraction, reads the worst clock
pin as sign-off does (42.97 and 42.966 ps at ``u_reg_file.sector_q[10]``).

The ECO
-------

``eco_drivers.tcl`` runs inside the top's delay-cell ECO, between its
incremental global route's start and end, so that its nets are routed with the
delay cells' nets, and the ECO's legalization leaves the moved buffers free::

  eco drivers: 5 of 3265 clock pins over 45.0 ps at TT
  eco drivers: scan_enable_part_u_quad0 (BUFx12_ASAP7_75t_R) under its pin at x = 90.7 um, fed by scan_enable_mid_20 43.3 um away, off scan_enable_tile_25
  eco drivers: scan_enable_leaf_25 removed, its net scan_enable_tile_25 has no load
  eco drivers: scan_enable_mid_25 removed, its net scan_enable_group_25 has no load
  eco drivers: scan_enable_part_u_quad1 (BUFx12_ASAP7_75t_R) under its pin at x = 219.7 um, fed by wire718 41.5 um away, off scan_enable_tile_16
  eco drivers: scan_enable_part_u_quad2 (BUFx12_ASAP7_75t_R) under its pin at x = 348.6 um, fed by wire3844 50.1 um away, off net3815
  eco drivers: scan_enable_part_u_quad3 (BUFx12_ASAP7_75t_R) under its pin at x = 477.6 um, fed by scan_enable_mid_34 56.3 um away, off scan_enable_tile_30
  eco drivers: clkbuf_leaf_31_clk_top_regs from (174.5, 51.0) to the middle of its loads (142.3, 51.6) um, for u_receiver0.data_in_q[0]$_DFF_P_/CLK 46.1 ps
  eco drivers: clkbuf_2_3__f_u_reg_file.g_bus\[0\].u_bus.bank_clk from (178.6, 52.1) to the middle of its loads (140.0, 52.5) um, for [four of its sinks, 48.8 to 51.8 ps]

The rest of the ECO stage made 124 threshold swaps and one slew swap, as in
R18, then placed 192 delay cells and routed every signal net again from its
guides (38 minutes, 0 router violations).

The first ECO run of this record, with one BUFx16f beside the port feeding
all four partition pins, routed clean, but its 450 um net read 404 to 585 ps
of slew at the three far buffers in the flow's final report at SS (limit
320 ps). A trial session on R18's detailed route, with placement parasitics,
then fed each pin from the nearest distribution buffer of the tree and read
``u_quad1``'s pin 252 ps earlier with 17.9 ps of slew in place of 186.6 ps.
That is the committed ECO. With the threshold at 50 ps, the first run moved
only the bank clock's leaf; at 45 ps, the committed value, the leaf of
``u_receiver0.data_in_q[0]`` (46.1 ps) moved as well.

After the ECO, in flat timing on sign-off's parasitics::

  scan_enable (port)                 2507
  wire718/Y                          2572.0
  scan_enable_part_u_quad1/Y         2636.1   18.0 ps of slew
  u_quad1/input2130/Y                2701.3   63.6 ps
  ...u_icg/SE                        3110.1   required 3184.8, slack +74.7 ps

Timeline
--------

All on 8 threads in the working checkout, with the other runs beside it.

.. list-table::
   :header-rows: 1

   * - step
     - clock time (UTC)
     - result
   * - first ECO run, final stage and views (one buffer beside the port)
     - 14:56 to 15:49
     - 0 router violations; slew 404 to 585 ps at three far buffers, not
       signed off
   * - trial session on R18's detailed route
     - 15:49 to 15:51
     - ``u_quad1``'s pin 252 ps earlier (placement parasitics)
   * - ECO run (``make route-bisr``) at ``d6488c1``
     - 15:51 to 16:39
     - 0 router violations; flow's final report setup +49.1 ps at SS, hold
       +8.4 ps at FF, no slew violation
   * - sign-off of the partition (``make signoff-quad SIGNOFF_FLAGS=--record``)
     - 15:52 to 16:20
     - ``maia_quad`` SIGNOFF PASS, the same layout as R18's and R17's
   * - own checks (strip check, scan simulation, reset check, cell mix, IR)
     - 16:40 to 17:17
     - all pass
   * - first whole sign-off of the top
     - 16:40 to 17:32
     - SIGNOFF FAIL: ``clocks`` failed only because the pending row of R18's
       slew miss was still listed ("nothing fails under the pending row");
       every clock item passed
   * - flat timing, on a copy of that run's netlist and parasitics
     - 17:22 to 17:31
     - FLAT TIMING PASS
   * - second whole sign-off of the top, pending list emptied (``1c6e333``)
     - 17:37 to 18:26
     - ``maia_bisr`` SIGNOFF PASS, 29 checks, record renewed
   * - hand-off views (``make views RUN_NAME=R19``)
     - 17:38 to 17:41
     - 39 files, none missing

Sign-off
--------

::

  SIGNOFF PASS maia_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS maia_bisr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

  maia_quad (d6488c1, the same figures as R18's and R17's)
  output_setup/func/SS   0.064807 ns (at least 0), u_class.u_classify.cls[8]$_DFF_P_/QN to scan_out[7]
  setup/capture/SS       0.2434 ns (at least 0), scan_enable to u_class.u_tally.g_lane[3].u_cg_tally.u_icg/SE
  hold/func/FF           0.004326 ns (at least 0), scan_in[4] to g_cnt[0].u_slice.inc_q[26]$_SDFFCE_PN0P_/SI
  port_skew/func/SS/clk  0.041927 ns (at most 0.05), mean 0.3054; 0 of 274 port registers over
  slew/func/TT           27.821 ps (at most 60), u_settings.set_q[6]$_DFF_P_/CLK; 0 of 4744 pins over

  maia_bisr (1c6e333)
  setup/func/SS          0.042543 ns (at least 0), fuse_ready to u_fuse_tx.fuse_data[21]$_SDFFE_PN0P_/D
  setup/capture/SS       0.62312 ns (at least 0), scan_enable to u_clock_control.quad1_reset_q$_DFF_P_/SE
  hold/func/FF           0.008406 ns (at least 0), u_receiver0.data_in_q[0]$_DFF_P_/QN to u_receiver0.data_in_q[35]$_DFF_P_/SI
  port_skew/func/SS/clk  0.043568 ns (at most 0.05), mean 0.5656; 0 of 78 port registers over
  slew/func/TT           42.966 ps (at most 60), u_reg_file.sector_q[10]$_SDFF_PN1_/CLK; 0 of 3256 pins over
  drop/VDD               1.5981 % (at most 1.9), 11.2 mV at u_record_buffer.u_record.u_macro (285.056, 12.72)
  drop/VSS               1.395 % (at most 1.9), 9.76 mV at u_quad2 (349.545, 143.52)

The top's worst hold is now on a scan path inside ``u_receiver0``, whose
launching flip-flop ``data_in_q[0]`` hangs on the clock leaf that the ECO
moved (+8.4 ps; R18's worst was +10.4 ps on ``scan_in[7]``). The DRC deck ran
on 279 of the top's 1,392 windows and 44 of the partition's 216.

Own checks
----------

::

  check_floorplan: the top's north strip is clear of M5 and M6 supply
  PASS every chain shifts its length with its parity, before and after capture, and the routed netlist captures what the stitched one does   (top, routed)
  PASS 4 control outputs are 0 or 1 from the first edge after reset on       (maia_quad, RTL and routed)
  PASS 7 control outputs are 0 or 1 from the first edge after reset on       (maia_bisr, RTL and routed)
  maia_quad  31501 cells, SLVT 13.05%, hold buffers  72.7 um2 (1.64%)
  maia_bisr  20007 cells, SLVT  9.24%, hold buffers 200.4 um2 (6.91%)
  func   VDD 12.17 mV (1.93%), VSS 8.09 mV (1.28%) at 1.25 x, no-load deviation 0.000000 mV
  shift  VDD  4.09 mV (0.65%), VSS 2.55 mV (0.40%) at 1.25 x

  mode     corner  setup WNS  setup TNS   hold WNS   hold TNS  crossing setup  crossing hold  (ps)
  func     SS           46.9        0.0       21.3        0.0            85.0           42.2
  func     FF          203.9        0.0        6.9        0.0           253.2           16.0
  capture  SS           74.7        0.0       15.7        0.0            74.7           52.3
  capture  FF          575.4        0.0        6.9        0.0           575.4           20.4
  shift    SS         1486.9        0.0       15.7        0.0          1582.3           65.2
  shift    FF         1784.3        0.0        6.9        0.0          1784.3           26.3
  FLAT TIMING PASS

The own checks ran at ``d6488c1``. The partition's scan simulation was not run again: its routed netlist is
R18's, which passed it. Flat timing read the first whole run's netlist and
parasitics from a copy (``build/signoff_R19_first``), since the second run
empties the sign-off folder; both runs read the same final database.

What this leaves
----------------

- The clock tree stage still keys ``scan_enable``'s tiles on the instance's
  corner. The ECO mends the partition pins after routing, so a rebuild from
  a clean checkout gives the same result; the tree stage itself is unchanged,
  because changing it would lay the top out again from the clock tree.
- The partitions' views still carry no ``scan_enable`` arc. The top's
  sign-off does not time ``scan_enable`` into a partition, and flat timing is
  the only check of it.
- The ECO judges clock slew on the detailed route, before it routes every
  net again. That reroute added 9.5 ps to R18's bank clock net and nothing
  to ``u_receiver0.data_in_q[0]``'s (46.1 ps before, 46.0 ps in sign-off).
  The 45 ps threshold covers what was seen; nothing in the flow reads clock
  slew after the reroute, and sign-off is the check.
- ``eco_drivers.tcl`` changed after R19 in one comment (``60286e9``),
  which gave the reroute, not the extraction, as the cause of the 9.5 ps.
  Its content stamp makes the next build run the ECO stage again; the
  layout does not depend on the comment.
