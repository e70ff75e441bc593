Power and static IR
===================

Both levels share one supply, VDD and VSS, fed from bumps over the block. The
partition's grid ends in supply pins on its M6 straps, and the top's M7 straps
join those pins. Because the current of a partition flows through the top's
grid first and then through its own, the static drops of the two levels add,
and we judge their sum.

Supply grid
-----------

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - level
   * - M1, M2
     - 0.018 um rails on every row, 0.54 um pitch per rail
     - both
   * - M5, M6
     - 0.12 and 0.288 um, 4.32 um pitch
     - both (partition pins on M6)
   * - M7
     - 0.544 um, 5 um pitch per rail (10 um up to R11)
     - top
   * - M8, M9
     - 1.6 um, 50 um pitch per rail, the rails 25 um apart
     - top

Each rail's bumps sit where its own M9 and M8 straps cross, so they form a
50 um grid per rail with VSS 25 um from VDD in x and in y. On the current grid
the first VSS bump is at (24.2, 24.74) um and the first VDD bump at
(49.2, 49.74) um, which gives 55 VSS and 44 VDD bumps on the 565.9 x 233.3 um
die. ``scripts/gen_bumps.py`` reads the strap centres from the database,
checks the 50 um pitch and the half-pitch offset, and writes the points to
``signoff/maia_bisr.power.toml`` as ``[power] sources``, which the top's
sign-off configuration includes. Rerun it whenever the grid changes::

    python3 scripts/gen_bumps.py --odb build/flow/maia_bisr/3_pdn.odb

Budget
------

The requirement is at most 3% static drop per rail at 1.25 times the power of
each workload, at the corner where the power is computed. We compute power at
SS, so the supply is 0.63 V and the limit is 18.9 mV for the top's drop plus
the partition's own drop. The sign-off tool's ir check is a different measure
(the workload's average power at 0.7 V against 1.9% at the top and 0.5% in
the partition, as the specification's budget table splits it), and it does
not replace this one.

Workloads
---------

.. list-table::
   :header-rows: 1

   * - workload
     - activity
     - macros
   * - ``func``
     - the overlap window of the bench run ``+test=workload``, where all four
       quadrants accumulate at 50% fail density while the allocator searches
       (2,158 to 3,617 ns, 1,459 cycles at 1 GHz)
     - 4 mW per 256x128 macro, 2 mW per smaller macro
   * - ``shift``
     - every scan flop output and scan input toggles in half of the 100 MHz
       phase cycles, the top and quadrant 0 on ``shift_ph0`` and quadrant
       ``q`` on ``shift_ph<q>``
     - a tenth of the ``func`` figure, or Liberty's figure if that is higher

The window of ``func`` comes from an RTL run of the whole block. The
partition's activity then comes from a gate-level run of its routed netlist
alone: Icarus replays each quadrant's inputs, as the RTL run drove them from
reset on, on ``11_final.v`` with the platform's cell models, and the toggles of
every net in the window go onto the net's driver. Each quadrant's outputs must
toggle exactly as often as in the RTL run (scan_out aside, which the RTL ties
off), and they do for all 84 functional output bits of every quadrant. A
gate-level run of both final netlists together did not fit (Verilator was still
elaborating after 28 minutes, at 5.5 GB), so the top keeps the earlier method:
each RTL register bit's rate on the netlist flop that carries its name and on
the drivers of nets that keep an RTL name, with OpenSTA propagating the rest.
The top's own cells draw only 3.2 mW of the block's 122 mW at 1x, so what is
left of the estimate is a small part of the power, though one that sits in the
south strip. Static analysis uses average current, so the stagger of the four
phases does not change the ``shift`` result, but each quadrant's flops are
timed on their own phase clock.

.. list-table:: Partition power at 1x ``func``, quadrant 0
   :header-rows: 1

   * - activity
     - cells (mW)
     - macros (mW)
     - total (mW)
   * - RTL names on the netlist (4,606 of 4,744 flops, 2,488 named nets)
     - 8.59
     - 20.00
     - 28.59
   * - gate-level run of the routed netlist (every net)
     - 7.28
     - 20.00
     - 27.28

The RTL method overestimates the combinational logic, because OpenSTA
propagates activity through it without the correlation that the real signals
have. The RTL figure is from the partition of R09, the gate-level one from the
partition that was routed again after it.

Cell power comes from OpenSTA with the SS libraries, the level's SDC and its
extracted parasitics where they exist (placement estimates otherwise). Every
instance then gets 1.25 times its power, and at the top each ``maia_quad``
instance gets 1.25 times its own quadrant's total.

The partition's Liberty abstract gives its ``clk`` pin 1,187.97 fF, the whole
clock tree inside, while the partition's own ``clk`` net carries 3.28 fF
(2.08 fF of wire and the input of the one BUFx6f it drives). That switching is
done by the partition's clock buffers and is in the partition's power already.
Read as it is, the abstract charged the top's four ``u_quadN_mux`` clock
drivers (BUFx12) with 0.18 mW each at 1x instead of 6.3 uW, and put 13 to
23 mV on the top row of the south strip. The partition's power run therefore
measures the load on each of its clock ports (``report_net``), and the top's
power run reads a copy of the abstract with that load on the clock pins.

Analysis
--------

OpenROAD's PSM solves each rail of each level. The platform gives M8 and M9 no
resistance, which stops PSM (PSM-0021), so we set 0.336 and 0.356 ohm per
square from the extraction rules. The sign-off tool takes 0.401 ohm per square
for both. The top is fed at its bumps, and each partition's current enters the
top at its supply pins. The partition is fed at its own pins, with the power of
the quadrant that draws the most.

No Liberty is read in the grid session. PSM takes OpenSTA's own power for
every instance whose cell has a Liberty view and ignores
``set_pdnsim_inst_power`` on it. The earlier script read one SS library
(INVBUF RVT) to set the units of ``set_layer_rc``, so all RVT inverters and
buffers (3,999 cells in the partition) drew their default-activity power in
every solve, the "no-load" one included. With every instance set to 1 nW, the
partition's SPICE deck (``write_pg_spice``) still lists

::

  * Sink for hold3104/VDD
  I301348 ITermNode_M1_69903_4590 0 DC 1.765e-05

and 336,751 sinks of 95.96 mA in all instead of 0.53 mA, while PSM's report
shows the 0.34 mW that was set. That hidden 60 mW load is what the no-load
solution showed (65 mV in the partition, 108 mV at the top, in pockets of hold
and output buffers), and what the script then subtracted. The subtraction
removed it again, because it was the same in both solves, but those cells' own
figures were never applied. Without the library the resistive network is the
same (787,402 resistors) and the no-load solve gives

::

  Worstcase IR drop: 6.97e-10 V   (partition VDD)
  Worstcase IR drop: 1.85e-08 V   (top VDD)

Each rail is still solved once without load, now as a check: every node must
stay within 0.1 mV of its supply, and a rail that does not is reported as not
computed (exit code 2). On the voltage files of R09 the check reports
"no-load solution is off by 107.927 mV at output3527 (25.7, 0.8) um".

PSM joins a macro's supply pin to the grid at the centre of each pin shape. The
partition's M6 pins run across its whole width and the RAMs' M4 pins across
theirs, so a block's whole current would enter the grid on its centre line.
The analysis therefore adds short pieces of every block pin each 2 um, in its
own session and not in the database, so that the current enters along the
whole pin as the block's own grid delivers it. The top then treats each
partition as a conductor that joins all of its pins, and the partition is
analysed with ideal supplies at those pins, which is the usual split between
levels.

The judged figure for each rail is the top's worst drop plus the partition's
worst drop. The top's drop at each partition's pins is reported as well, since
it is the part of the top's drop that really adds to the partition's.

Results
-------

The figures are from the routed top of R09 (``11_final.odb`` of 14:31) and the
partition routed after it (``11_final.odb`` of 18:05), both with their
slow-corner SPEF, copied aside so that later flow runs could not change them
during the analysis.

.. list-table:: Static IR at 1.25 times each workload
   :header-rows: 1

   * - workload
     - rail
     - top (mV)
     - partition (mV)
     - sum
     - verdict
   * - ``func``
     - VDD
     - 15.04
     - 3.75
     - 18.79 mV, 2.98%
     - within 3%
   * - ``func``
     - VSS
     - 7.50
     - 2.03
     - 9.53 mV, 1.51%
     - within 3%
   * - ``shift``
     - VDD
     - 6.50
     - 0.61
     - 7.11 mV, 1.13%
     - within 3%
   * - ``shift``
     - VSS
     - 3.07
     - 0.62
     - 3.69 mV, 0.59%
     - within 3%

At 1.25 times ``func`` the block draws 152.8 mW, of which 136.4 mW are the
four partitions (27.3 mW each at 1x, 20 mW of it in the five macros) and
12.5 mW the top's macros. At 1.25 times ``shift`` it draws 34.8 mW. R09 gave
``shift`` 9.06 mV on both rails; its top figure too was set by the partition
clock drivers.

.. list-table:: ``func`` at 1.25x before and after the fixes
   :header-rows: 1

   * - analysis
     - VDD top + partition (mV)
     - VSS top + partition (mV)
   * - R09: Liberty in the grid session, no-load solution subtracted, the
       abstract's clock load
     - 16.97 + 3.63 = 20.60 (3.27%)
     - 22.69 + 2.06 = 24.75 (3.93%)
   * - no Liberty, nothing subtracted, the abstract's clock load
     - 16.97 + 3.64 = 20.60 (3.27%)
     - 22.69 + 2.06 = 24.75 (3.93%)
   * - and the clock ports' real load
     - 15.09 + 3.64 = 18.73 (2.97%)
     - 7.60 + 2.06 = 9.65 (1.53%)
   * - and the partition's gate-level activity (partition routed again)
     - 15.04 + 3.75 = 18.79 (2.98%)
     - 7.50 + 2.03 = 9.53 (1.51%)

The hidden load of the first row fell on RVT inverters and buffers whose own
figures are small (mostly idle hold buffers), so removing it changes no worst
figure by more than 0.01 mV. The worst places of R09 were the four partition
clock drivers, all LVT cells that the hidden load never touched.

VDD now has no margin. Its worst place is the record buffer's RAM at the
bottom of the south strip (15.0 mV at 1.25x). The strip's only VDD M8 strap is
at its top edge (y = 49.74 um), so the current of the RAM and of the cells
around it flows 26 to 48 um down the 0.544 um M7 straps (0.5 mA on the
busiest one, 0.737 ohm/um), and M9 carries nothing there. VSS has its M8 at
y = 24.74 um, through the middle of the strip, and sees 6.8 mV at the same
RAM. Wider M7 below y = 50.5 um (2 um instead of 0.544 um) took the RAM's VDD
drop from 15.15 to 9.47 mV in a trial on the same database, and a VDD M8 strap
at y = 22.14 um to 11.27 mV.

R12: M7 at 5 um per rail
------------------------

VDD had no margin at the record buffer's RAM, where the strip's lower half
drew its current 26 to 48 um down single 0.544 um M7 straps. M7 may be no
wider than 0.64 um in this kit (rule M7.W.2), so R12 runs the M7 straps at
5 um per rail instead of 10 (R11 had added the two pairs of M8 straps over
the summary strip). ``ir_drop.py`` on R12's routed top and the unchanged
partition, at 1.25 times each workload:

.. list-table::
   :header-rows: 1

   * - workload
     - rail
     - top (mV)
     - partition (mV)
     - sum
     - top's worst place
   * - ``func``
     - VDD
     - 8.53
     - 3.75
     - 12.29 mV, 1.95%
     - the record buffer's RAM (284.8, 12.7) um
   * - ``func``
     - VSS
     - 5.56
     - 2.03
     - 7.59 mV, 1.20%
     - ``delaybuf_25_clk`` (353.4, 54.0) um
   * - ``shift``
     - VDD
     - 3.55
     - 0.61
     - 4.16 mV, 0.66%
     - the record buffer's RAM (284.8, 12.7) um
   * - ``shift``
     - VSS
     - 1.89
     - 0.62
     - 2.51 mV, 0.40%
     - ``_27168_`` (250.2, 9.7) um

The record buffer's RAM went from 15.04 to 8.53 mV on VDD. Sign-off's ``ir``
check on R12 gives the top VDD 1.62% (11.35 mV at the same RAM) and VSS
1.39% (9.73 mV at ``u_quad2``) against 1.9%, where R09 gave 2.67% and 1.62%;
the trial of a 2 um M7 below the strip (not drawable here) had been scaled to
about 11.7 mV. The partition's own sign-off figures are R11's, within 0.5%.

Comparison with sign-off
------------------------

The last whole sign-off run (R09) reads the workload's average power at 0.7 V.
Its ir check gave the top VDD 2.67% (18.7 mV at the record buffer's RAM,
(282.95, 12.72) um) against 1.9% and VSS 1.62% (11.4 mV at ``u_quad2``), and
the partition VDD 0.45% (3.18 mV at ``clkbuf_macro_3``) and VSS 0.24%
(1.71 mV at ``clkbuf_macro_4``) against 0.5%. ``ir_drop.py --scale 1.0`` gives
at 1x ``func``:

.. list-table::
   :header-rows: 1

   * - level and rail
     - ``ir_drop.py`` at 1x, 0.63 V
     - sign-off ir, 0.7 V
   * - top VDD
     - 12.03 mV at the record buffer's RAM
     - 18.67 mV at the record buffer's RAM
   * - top VSS
     - 6.00 mV at ``delaybuf_32_clk``
     - 11.36 mV at ``u_quad2``
   * - partition VDD
     - 3.00 mV at ``clkbuf_macro_3``
     - 3.18 mV at ``clkbuf_macro_3``
   * - partition VSS
     - 1.62 mV at ``clkbuf_macro_4``
     - 1.71 mV at ``clkbuf_macro_4``

The partition agrees: the same two clock buffers are the worst places, and 3.00
mV against 3.18 mV on VDD (0.48% of 0.63 V against 0.45% of 0.7 V), although we
count 27.3 mW for the partition against sign-off's 20.7 mW, since our macros
draw 4 mW each and sign-off's 2.8 mW.

The top does not agree at first sight: 12.0 mV against 18.7 mV on VDD, and the
partitions' pins see 2.3 to 3.7 mV here against 4.9 to 11.9 mV in sign-off.
Three differences of method and input explain most of it, as grid runs
on the same database show (VDD, sign-off's figures for the five top macros
and the four partitions, our figures for the rest):

.. list-table::
   :header-rows: 1

   * - grid run
     - record buffer RAM (mV)
     - ``u_quad0`` to ``u_quad3`` pins (mV)
   * - ours at 1x ``func``, 0.63 V
     - 12.03
     - 2.33, 3.74, 2.49, 3.55
   * - block power as in sign-off (macros 2.82 mW, partitions 20.71 mW), 0.7 V
     - 13.96
     - 1.62, 2.64, 1.75, 2.48
   * - and block pins joined at their shape centres only
     - 15.82
     - 9.58, 11.15, 4.68, 11.21
   * - and M8, M9 at 0.401 ohm per square
     - 16.15
     - 9.98, 11.77, 4.88, 11.80
   * - sign-off ir (R09)
     - 18.67
     - 9.98, 11.89, 4.88, 11.83

With sign-off's block power, pin handling and sheet value the partitions' pins
match sign-off to 0.12 mV. Sign-off joins each partition's M6 pins to the grid
at their centres only, so a partition's 20.7 mW enters the top on four short
lines, which is the 5 to 12 mV at its pins, and on VSS the 11.4 mV at
``u_quad2`` that sign-off reports as the top's worst. We add the pin pieces
every 2 um because the partition's own grid spreads that current along the
whole pin. The remaining 2.5 mV at the RAM is the top's own cells: sign-off's
figures leave 6.1 mW for them (103.0 mW less the macros and partitions) against
our 3.2 mW, much of it in the south strip around the RAM. Both analyses
therefore see the same weakness, the VDD bowl around the RAM, and sign-off's
figure there is 1.55 times our 1x figure. Scaled by that, the wider M7 of the
trial above (9.47 mV at 1.25x) would give about 11.7 mV in sign-off against its
limit of 13.3 mV (1.9% of 0.7 V), but only sign-off's own run can show that.

Running it
----------

::

    python3 scripts/ir_drop.py --workload func
    python3 scripts/ir_drop.py --workload shift

The defaults are the final databases of both levels
(``build/flow/maia_bisr/11_final.odb`` and
``build/flow/maia_quad/11_final.odb``), their slow-corner SPEF, the partition's
routed netlist and Liberty abstract, and 1.25 times the workload's power.
``--scale`` sets another multiple, ``--partition-activity rtl`` takes the
partition's activity from RTL names instead of the gate-level run, and
``--work`` and ``--maps`` set the output folders (``build/ir/WORKLOAD`` and
``build/ir``). Each run writes ``report.txt`` and ``figures.json`` in its work
folder and two maps, ``maia_bisr_WORKLOAD.png`` (VDD above VSS) and
``maia_quad_WORKLOAD.png`` (VDD left of VSS), each with its colour scale in mV
and the three worst logic cells of each rail marked and listed. A partition or
macro is drawn over its whole outline with the drop at its supply pin. The exit
code is 0 when every rail is within the limit, 1 when a rail is over it, and 2
when a rail or an input could not be computed or read, a no-load solution is
not flat, or a gate-level run departs from the RTL run. ``--judge-only`` judges
the voltage files of an earlier run again.
