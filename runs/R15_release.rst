R15: the release run
====================

R15 is the release run, ``make signoff SIGNOFF_FLAGS=--release`` on 8 threads.
Both levels were built to GDS in a clean checkout of ``0effd21``. The run was
then resumed at ``b63a42a``, whose only change to anything that a stage or
the sign-off command reads is one crossing entry of the top's configuration.
In the resumed run no flow stage was rebuilt, because every stage's inputs
have the same content, and the sign-off command ran with the release bars on
``maia_quad`` and then on ``maia_bisr``, followed by every own check.

Both sign-off runs end **SIGNOFF PASS**. Every own check passes except flat
timing, which misses hold by 0.3 ps at FF in ``func`` on two fail-vector
inputs of ``u_quad1``. Release 1.0 is therefore not made.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - step
     - clock time (UTC)
     - result
   * - partition, floorplan to views
     - 06:01 to 06:56
     - the same routing as R12 (wire length 247,611 um, 326,329 vias)
   * - top, synthesis and placement beside the partition
     - 06:01 to 06:14
     - a global placement that differs from R12's
   * - top, stitching to final stage
     - 06:56 to 09:05
     - CTS 07:02, global route 07:11, detailed route 08:02, ECO 08:56
   * - sign-off of both levels (commit ``0effd21``)
     - from 09:05
     - ``maia_quad`` SIGNOFF PASS; the top's run was cut short by the end of the session
   * - the same, resumed (commit ``0effd21``)
     - 09:25 to 10:08
     - ``maia_quad`` SIGNOFF PASS again; the top's ``crossings`` failed, and the run was stopped
   * - resumed at ``b63a42a``
     - 10:11 to 12:08
     - ``maia_quad`` SIGNOFF PASS (10:44), ``maia_bisr`` SIGNOFF PASS (11:52), flat timing FAIL (12:08)

The crossing entry named ``u_reg_port.reg_rdata[18]`` as the register port's
flip-flop that ends scan chain 3 and drives ``scan_out[3]``. That flip-flop
follows the placement, and in the release's top it is ``reg_ack``, so the
entry matched nothing::

  FAIL  crossings    9 of 11 items passed, 214 s
        fail unlisted/func: 1 crossings with no [[crossing]] entry: u_reg_port.reg_ack (reg_clk) to scan_out[3] (clk).

The entry now names the whole register port (``u_reg_port.*`` to
``scan_out``). Run with ``--only crossings``, it passed on the release's top
and on R14's, where ``reg_rdata[18]`` ends the chain (design review finding
29).

Sign-off
--------

::

  SIGNOFF PASS maia_quad: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS maia_bisr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

  setup/func/SS   0.016184 ns (at least 0), u_allocator.result_quadrant[0]$_SDFFE_PN0P_/QN to u_allocator.column_set[76]$_SDFF_PP0_/D
  hold/func/FF    0.007638 ns (at least 0), u_receiver2.row_q[1]$_SDFFE_PN0P_/QN to u_receiver2.u_summary.u_macro/addr_in[1]
  port_skew/func/SS/clk  0.033113 ns (at most 0.05), ... mean 0.5894; 0 of 78 port registers over
  drop/VDD        1.6206 % (at most 1.9), 11.3 mV at u_record_buffer.u_record.u_macro (285.056, 12.72)
  drop/VSS        1.3911 % (at most 1.9), 9.74 mV at u_quad2 (349.545, 143.52)

The lock check was not applicable in both runs, since the release checkout
had nothing to compare it with.

Own checks
----------

::

  check_floorplan: the top's north strip is clear of M5 and M6 supply
  PASS every chain shifts its length with its parity, before and after capture, and the routed netlist captures what the stitched one does
  PASS 7 control outputs are 0 or 1 from the first edge after reset on
  maia_bisr  19799 cells, SLVT 11.04%, hold buffers 222.7 um2 (7.72%)
  func   VDD 12.27 mV (1.95%), VSS 7.96 mV (1.26%) at 1.25 x, no-load deviation 0.000000 mV
  shift  VDD  4.17 mV (0.66%), VSS 2.49 mV (0.39%) at 1.25 x

  mode     corner  setup WNS  setup TNS   hold WNS   hold TNS  crossing setup  crossing hold  (ps)
  func     SS           16.2        0.0       12.8        0.0            71.6           12.8
  func     FF          201.1        0.0       -0.3       -0.4           245.6           -0.3
  capture  SS           10.6        0.0       21.6        0.0            10.6           50.9
  capture  FF          514.5        0.0        6.9        0.0           514.5           12.5
  shift    SS          794.3        0.0       21.9        0.0          1572.7           60.7
  shift    FF          955.9        0.0        6.9        0.0          1812.9           18.4
  FLAT TIMING FAIL

Flat timing misses hold on ``fv1_bits[37]`` (-0.3 ps) and ``fv1_bits[36]``
(-0.1 ps) into ``u_quad1/u_ingress.take_bits``. The top, timed through the
partition's fast view, reads these paths at +22.1 and +22.3 ps, just above
the ECO's 22 ps threshold for paths through a partition pin, so they got no
delay cell. We read the flat path and the top's path side by side and split
the 22.4 ps between them:

.. list-table::
   :header-rows: 1

   * - part of the gap
     - ps
     - cause
   * - hold arc inside the partition
     - 13.2
     - the view carries no derate (design review finding 28): 126.7 ps in the view, 139.9 ps flat
   * - budget reference
     - 7.6
     - the input delay counts from the register nearest the mean ``clk`` arrival. Flat, the mean is over the partitions' registers too, and the reference is ``u_receiver3.header0[8]`` at 314.8 ps instead of ``u_reg_file.sector_q[20]`` at 322.4 ps
   * - clock at the partition pin
     - 1.4
     - 184.4 ps flat against 183.0 ps through the view

R12's gap on the same kind of path was 16.7 ps, and the 22 ps threshold was set
from it. The budget-reference part depends on which register lies nearest the
mean in each analysis, so it changes from layout to layout. The fix is left
for the next layout run: either drive the boundary part of the ECO from a flat
session of the routed top with the partitions' netlists and SPEF, or hold
every path through a partition pin to 30 ps. A search of R15's top at FF
through the partition's view finds 70 such endpoints under 30 ps (30 of them
under 26 ps). One HB1 cell each would add about 4 um2 and bring the top's
hold-buffer share from 7.72% to about 7.85% of its 8%, and a fixed 30 ps
would still not follow the budget reference from layout to layout, so we
prefer the first.

Record and views
----------------

``runs/signoff.csv`` was renewed by whole runs with ``--record`` on the
release layouts, since the sign-off command does not record in a release
run: the partition's at ``0effd21`` (09:25 to 10:00, 27 passed, the record
check not applicable), the top's at ``b63a42a`` (10:43 to 11:59, 28 passed).
The partition's configuration is the same at both commits. ``make views
RUN_NAME=R15`` wrote 39 files, none missing, in 214 s.

.. list-table::
   :header-rows: 1

   * - figure
     - before (run)
     - R15
   * - top setup, worst of every mode and corner (sign-off)
     - +5.9 ps (R14)
     - +16.2 ps (func, SS)
   * - top hold, every mode at FF (sign-off)
     - +7.7 ps (R14)
     - +7.6 ps
   * - top port skew at SS (sign-off)
     - 28.8 ps (R14)
     - 33.1 ps
   * - flat hold, func at FF
     - +4.0 ps (R14)
     - -0.3 ps (``fv1_bits[37]``)
   * - flat setup, worst
     - +18.9 ps (R14)
     - +10.6 ps (capture, SS, ``scan_enable`` into a clock gate of ``u_quad1``)
   * - top hold buffers (``cell_mix.py``)
     - 7.47% (R14)
     - 7.72%
   * - top cells routed
     - 19,690 (R14)
     - 19,799
   * - top wire length
     - 197,788 um (R12)
     - 198,127 um
   * - static IR at 1.25 x func, VDD
     - 12.29 mV (R12)
     - 12.27 mV
   * - partition
     - R12
     - R12's layout exactly, every figure the same

Not run or not checked: the ``lock`` check (nothing to compare in the release
checkout), the DRC deck on the windows that the check did not draw (279 of
1,392 at the top, 44 of 216 in the partition), and a second clean build to
show that the top's placement repeats at 8 threads.

.. image:: R15_bisr_release.png
   :width: 700

The partition's layout is R11's picture, ``R11_quad_route.png``, which the
release build reproduced to the byte.

.. image:: R15_ir_maia_bisr_func.png
   :width: 500
