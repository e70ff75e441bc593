R17: release run of release 1.0
================================

R17 is the release run, ``make signoff SIGNOFF_FLAGS=--release`` on 8
threads in a clean checkout of ``3711817``, started on an empty build folder.
It built both levels to GDS, ran ``signoff run --release`` on ``maia_quad``
and then on ``maia_bisr``, and ran every own check, in 3 hours 54 minutes.
Both sign-off runs end **SIGNOFF PASS** and every own check passes, flat
timing included. ``3711817`` is release 1.0.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - step
     - clock time (UTC)
     - result
   * - partition, synthesis to views
     - 15:34 to 16:30
     - the same layout as R15 and R12 (wire length 247,611 um, 326,329 vias)
   * - top, synthesis and placement beside the partition
     - 15:34 to 15:47
     - the same placement as R15
   * - top, stitching to final stage
     - 16:30 to 18:14
     - CTS 16:35, global route 16:43, detailed route 17:25, ECO 18:08, final stage and views 18:14
   * - sign-off of the partition, beside the top's routing
     - 16:30 to 17:00
     - ``maia_quad`` SIGNOFF PASS
   * - sign-off of the top
     - 18:14 to 19:20
     - ``maia_bisr`` SIGNOFF PASS
   * - own checks
     - 19:20 to 19:28
     - every one passes (flat timing last)

Sign-off
--------

::

  SIGNOFF PASS maia_quad: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS maia_bisr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

  maia_quad
  setup/func/SS          0.07744 ns (at least 0), u_settings.set_q[27]$_DFF_P_/QN to u_class.u_classify.fail[2]$_DFF_P_/D
  output_setup/func/SS   0.064807 ns (at least 0), u_class.u_classify.cls[8]$_DFF_P_/QN to scan_out[7]
  hold/func/FF           0.004326 ns (at least 0), scan_in[4] to g_cnt[0].u_slice.inc_q[26]$_SDFFCE_PN0P_/SI
  port_skew/func/SS/clk  0.041927 ns (at most 0.05), ... mean 0.3054; 0 of 274 port registers over
  drop/VDD               0.45443 % (at most 0.5), 3.18 mV at clkbuf_macro_3 (70.632, 85.59)

  maia_bisr
  setup/func/SS          0.024202 ns (at least 0), u_allocator.result_quadrant[0]$_SDFFE_PN0P_/QN to u_allocator.column_set[76]$_SDFF_PP0_/D
  hold/func/FF           0.007038 ns (at least 0), u_receiver2.row_q[1]$_SDFFE_PN0P_/QN to u_receiver2.u_summary.u_macro/addr_in[1]
  port_skew/func/SS/clk  0.033162 ns (at most 0.05), ... mean 0.5896; 0 of 78 port registers over
  drop/VDD               1.6206 % (at most 1.9), 11.3 mV at u_record_buffer.u_record.u_macro (285.056, 12.72)
  drop/VSS               1.3911 % (at most 1.9), 9.74 mV at u_quad2 (349.545, 143.52)

The ``lock`` check was not applicable, since the release checkout had nothing
to compare it with. ``signoff lock`` in the project's working checkout, at the
same commit for the configuration and limits files, ends ``LOCK PASS``
(0 of 2 locked files missing or changed). The DRC deck ran on the windows
that the check draws: 279 of the top's 1,392 and 44 of the partition's 216.

Own checks
----------

::

  check_floorplan: the top's north strip is clear of M5 and M6 supply
  PASS every chain shifts its length with its parity, before and after capture, and the routed netlist captures what the stitched one does
  PASS 4 control outputs are 0 or 1 from the first edge after reset on       (maia_quad)
  PASS 7 control outputs are 0 or 1 from the first edge after reset on       (maia_bisr)
  maia_quad  31501 cells, SLVT 13.05%, hold buffers  72.7 um2 (1.64%)
  maia_bisr  19865 cells, SLVT 11.00%, hold buffers 226.9 um2 (7.85%)
  func   VDD 12.27 mV (1.95%), VSS 7.96 mV (1.26%) at 1.25 x, no-load deviation 0.000000 mV
  shift  VDD  4.17 mV (0.66%), VSS 2.49 mV (0.39%) at 1.25 x

  mode     corner  setup WNS  setup TNS   hold WNS   hold TNS  crossing setup  crossing hold  (ps)
  func     SS           24.2        0.0       16.1        0.0            71.5           27.5
  func     FF          207.1        0.0        2.0        0.0           246.4            5.3
  capture  SS           12.4        0.0       14.7        0.0            12.4           51.0
  capture  FF          514.8        0.0        6.9        0.0           514.8           12.5
  shift    SS          795.0        0.0       23.5        0.0          1575.2           60.8
  shift    FF          956.1        0.0        6.9        0.0          1815.4           18.4
  FLAT TIMING PASS

Repeatability
-------------

R15 and R17 are two clean builds of the same flow inputs up to the top's ECO
stage, both on 8 threads. We compared each stage's database by checksum and,
where the checksums differed, byte by byte, and the logs with the lines of
times and memory left out:

.. list-table::
   :header-rows: 1

   * - stage
     - R15 against R17
   * - partition, every stage to its views
     - the same netlist and the same three models (checksums equal)
   * - top, synthesis to clock tree (``1_synth.v`` to ``8_cts.odb``)
     - equal checksums
   * - top, global route
     - 10 of 52,266,891 bytes differ; every instance at the same place; logs equal
   * - top, detailed route
     - 2 of 63,007,057 bytes differ; logs equal
   * - top, ECO (new threshold)
     - R17's ECO database differs from R16's in 2 of 63,188,451 bytes; logs equal; final netlists equal

So at 8 threads the flow repeats, and R17's top is R16's layout: R16 ran the
same ECO stage on R15's routed top, and its figures (``R16_closure.rst``)
are R17's. The few differing bytes were not traced to a field of the
database; the equal logs and netlists show that they change no instance,
wire count or routing result that the flow reports. The layout picture of
the final stage is byte for byte R16's, ``R16_bisr_route.png``, and the
partition's is R11's, ``R11_quad_route.png``.

.. image:: R16_bisr_route.png
   :width: 700

Figures against R15
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - R15
     - R17
   * - top setup, worst of every mode and corner (sign-off)
     - +16.2 ps
     - +24.2 ps (func, SS)
   * - top hold, every mode at FF (sign-off)
     - +7.6 ps
     - +7.0 ps
   * - top port skew at SS, TT, FF (sign-off)
     - 33.1, 29.7, 27.3 ps
     - 33.2, 29.8, 27.5 ps
   * - flat hold, func at FF
     - -0.3 ps (``fv1_bits[37]``)
     - +2.0 ps
   * - flat hold on a fail-vector input, func at FF
     - -0.3 ps
     - +5.3 ps
   * - flat setup, worst
     - +10.6 ps
     - +12.4 ps (capture, SS)
   * - top hold buffers (``cell_mix.py``)
     - 7.72%
     - 7.85%
   * - top cells routed
     - 19,799
     - 19,865
   * - top wire length, vias
     - 198,127 um, 204,906
     - 198,190 um, 205,551
   * - static IR, both workloads, and the sign-off ``ir`` check
     - see the own checks above
     - the same figures
   * - partition
     - R12's layout
     - R12's layout exactly, every figure the same

Record and views
----------------

``make views RUN_NAME=R17`` in the release checkout wrote 39 files, none
missing, in 221 s (``build/views/``, with its manifest). The pin list and the
scan chain description are the same as R15's; the top's models moved by less
than 1 ps in their clock tree paths (``clk`` 212.8 to 687.5 ps at SS), and
the top's IR maps are new files with the same worst figures as R15's.

``runs/signoff.csv`` was renewed by whole runs with ``--record`` on R17's
layouts in the release checkout (the two commands of ``make record``, started
by hand beside the own checks, the top's at 5 threads), since the sign-off
command does not record in a release run::

  SIGNOFF PASS maia_quad: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record   (19:20 to 19:52)
  SIGNOFF PASS maia_bisr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record          (19:20 to 20:48)

The partition's figures are those already recorded, so its rows are
unchanged. Of the top's, six changed: setup slack 0.024202 ns, hold slack
0.007038 ns, cell area 2,891.02 um2, wire length 198,190 um, power 102.946 mW
and the sum of max delays 17.5783 ns.


.. image:: R17_ir_maia_bisr_func.png
   :width: 500

.. image:: R17_ir_maia_bisr_shift.png
   :width: 500

Not run or not checked: the ``lock`` check inside the release checkout (see
above), and the DRC deck on the windows that the check did not draw.
