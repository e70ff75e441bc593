R18: register port under a core reset, and the test-mode phases of chains 4 to 7
==================================================================================

R18 lays out and signs off both levels after two fixes of release 1.0. A core
reset during a register access gave a read of 0 and a second acknowledge that
ran an access on the master's later bus values (design review finding 30), and
the test-mode constraints timed the top's scan chains 4 to 7 against
``shift_ph0`` instead of their own phase (finding 31). The partition's RTL and
constraints did not change and it came out as R17's layout. The top was laid
out again from synthesis, since its RTL changed. It is not closed: the top's
whole sign-off run fails the clock slew limit on three clock pins at TT, and
flat timing misses setup in capture at SS by 196.9 ps.

Cause and fix
-------------

The register file cleared its read data with ``rst_n``, and ``rst_n`` also
reset the core side of the register port's handshake while the ``reg_clk``
side went on. A reset between the core's access and the ``reg_clk`` edge that
passed the acknowledge therefore lost the read data, and after the reset the
core took the still-high request again from the pins. Now the ``reg_clk`` side
starts an access with a copy of the bus and forwards it, passes one
acknowledge with the read data and holds ``reg_ack`` until ``reg_req`` is seen
low. The core side's handshake is reset by ``reg_rst_n`` through its own
``clk`` synchronizer, and ``rst_n`` only holds off the access (``cc3266e``).
The bench's ``regs`` run now cuts 213 accesses with a 16-cycle ``rst_n`` at
every ``clk`` edge (``ab1baf6``). On the released RTL it fails at once::

  MISMATCH at 1402.5 ns: reg_ack rose with reg_req low (acknowledge 2 of the
  request, 5 reg_clk cycles after it), read of index 00 with rst_n falling
  3.2 ns after reg_req

On the repaired RTL it passes::

  213 accesses cut by rst_n, 91 after reg_ack: 71 ID reads, THRESH reads 64
  with the value before rst_n and 7 with the reset value, THRESH writes 64
  lost in the reset and 7 carried out after it

``constraints/maia_bisr_test_ports.tcl`` gave every top chain the phase of
``shift_ph0``. Bits 4 to 7 now take ``shift_ph<bit - 4>`` (``3a44b08``). The
SDC that the top's sign-off read gives ``scan_in[5]`` to ``[7]`` the clocks
``shift_ph1`` to ``shift_ph3``, referred to ``quad1_reset_q`` to
``quad3_reset_q``, and every hold check of capture and shift passes (worst
+12.4 ps at FF, elsewhere).

The first whole sign-off run of the top stopped on ``crossings``: the two
qualified entries named the register port's flip-flops by their RTL names,
and the routed netlist names them by the nets they drive, so 58 crossings
were unlisted. The entries were renamed (``270b38f``), ``signoff run --only
crossings`` passed (11 of 11), and the whole run was started again on the
same layout.

Timeline
--------

All on 8 threads in the working checkout, with the other runs beside it.

.. list-table::
   :header-rows: 1

   * - step
     - clock time (UTC)
     - result
   * - partition, synthesis to views (``make route-quad``)
     - 08:31 to 09:43
     - R17's figures in every check (below)
   * - top, synthesis and placement (``make place-bisr``)
     - 09:13 to 09:20
     - setup +109.0 ps at placement
   * - ``make signoff SIGNOFF_FLAGS=--record``: top stitching to final stage
     - 09:45 to 12:15
     - CTS 09:51, global route 10:01 (setup +20.3 ps, hold +14.3 ps), detailed
       route 10:57 (0 violations), ECO 12:06 (124 swaps, hold +7.9 ps at FF,
       setup +41.9 ps at SS), final stage and views 12:15
   * - sign-off of the partition, beside the top's routing
     - 09:45 to 10:35
     - ``maia_quad`` SIGNOFF PASS, record renewed
   * - first sign-off of the top
     - 12:15 to 12:48
     - stopped after ``crossings`` failed (unlisted crossings, above)
   * - own checks beside it
     - 12:15 to 13:21
     - strip check, scan simulation, reset check, cell mix and IR pass
   * - second sign-off of the top, entries renamed
     - 12:49 to 14:07
     - ``maia_bisr`` SIGNOFF FAIL: 28 passed, ``clocks`` failed, record renewed
   * - hand-off views (``make views RUN_NAME=R18``)
     - 13:21 to 13:25
     - 39 files, none missing
   * - flat timing
     - 13:35 to 13:47
     - FLAT TIMING FAIL, capture setup at SS

Sign-off
--------

::

  SIGNOFF PASS maia_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL maia_bisr (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

  maia_quad
  output_setup/func/SS   0.064807 ns (at least 0), u_class.u_classify.cls[8]$_DFF_P_/QN to scan_out[7]
  hold/func/FF           0.004326 ns (at least 0), scan_in[4] to g_cnt[0].u_slice.inc_q[26]$_SDFFCE_PN0P_/SI

  maia_bisr
  setup/func/SS          0.044106 ns (at least 0), fuse_ready to u_fuse_tx.fuse_data[21]$_SDFFE_PN0P_/D
  hold/func/FF           0.010414 ns (at least 0), scan_in[7] to u_clock_control.quad3_reset_q$_DFF_P_/SI
  hold/capture/FF        0.012395 ns (at least 0), u_reg_file.access_read_data[23]$_SDFFCE_PN0P_/QN to u_reg_port.reg_rdata[23]$_SDFFE_PN0P_/D
  port_skew/func/SS/clk  0.043386 ns (at most 0.05), mean 0.5649; 0 of 78 port registers over
  slew/func/TT           61.349 ps (at most 60), u_reg_file.g_bus[0].u_bus.data_out[0]$_SDFF_PN1_/CLK; 3 of 3256 pins over (fail, also in capture and shift)
  drop/VDD               1.5981 % (at most 1.9), 11.2 mV at u_record_buffer.u_record.u_macro (285.056, 12.72)
  drop/VSS               1.395 % (at most 1.9), 9.76 mV at u_quad2 (349.545, 143.52)

The ``lock`` check passes in both runs (the working checkout has the locked
files to compare). The DRC deck ran on 279 of the top's 1,392 windows and 44
of the partition's 216, and the top's ``crossings`` check passes 11 of 11.

Own checks
----------

::

  check_floorplan: the top's north strip is clear of M5 and M6 supply
  PASS every chain shifts its length with its parity, before and after capture, and the routed netlist captures what the stitched one does   (both levels; the top's chain 3 has 60 flops, chains 4 to 7 one each)
  PASS 4 control outputs are 0 or 1 from the first edge after reset on       (maia_quad, RTL and routed)
  PASS 7 control outputs are 0 or 1 from the first edge after reset on       (maia_bisr, RTL and routed)
  maia_quad  31501 cells, SLVT 13.05%, hold buffers  72.7 um2 (1.64%)
  maia_bisr  20005 cells, SLVT  9.24%, hold buffers 200.4 um2 (6.91%)
  func   VDD 12.17 mV (1.93%), VSS 8.09 mV (1.28%) at 1.25 x, no-load deviation 0.000000 mV
  shift  VDD  4.09 mV (0.65%), VSS 2.54 mV (0.40%) at 1.25 x

  mode     corner  setup WNS  setup TNS   hold WNS   hold TNS  crossing setup  crossing hold  (ps)
  func     SS           49.5        0.0       22.7        0.0            84.4           44.8
  func     FF          199.6        0.0        6.9        0.0           252.4           16.7
  capture  SS         -196.9   -50666.4       16.3        0.0          -196.9           52.4
  capture  FF          413.7        0.0        6.9        0.0           413.7           20.4
  shift    SS         1497.1        0.0       16.3        0.0          1580.1           65.1
  shift    FF         1783.8        0.0        6.9        0.0          1783.8           26.4
  FLAT TIMING FAIL

What failed
-----------

Clock slew at TT, 61.3 ps against 60 ps on three clock pins in every mode.
They are sinks of ``clknet_2_3__leaf_u_reg_file.g_bus[0].u_bus.bank_clk``,
whose leaf buffer the clock tree stage put at x = 178.6 um while its six
sinks lie at x = 100.6 to 117 um, so the leaf net runs about 70 um. Nothing
in the flow mends clock slew after the clock tree. A scripted ECO that moves
or splits that buffer on the routed database is the next step.

Flat setup in capture at SS, -196.9 ps (TNS -50.7 ns), from ``scan_enable``
into the clock gates of ``u_quad1``'s column tally, where R17 read +12.4 ps
on the same kind of path. The top's own sign-off, which reads the partition
through its views, passes it. In the flat path the top's leaf
``scan_enable_leaf_16`` drives 24 loads with 177 ps of slew, and
``u_quad1``'s input buffer then sees 195 ps. The new top placement grouped
the partition's pin with those loads. Which part of the 209 ps change comes
from that leaf and which from the input reference (the mean arrival of
``shift_ph0``) was not traced in this run.

Both items are listed in ``signoff/pending``. Nothing else failed.

Against R17
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - R17
     - R18
   * - top setup, worst of every mode and corner (sign-off)
     - +24.2 ps
     - +44.1 ps (func, SS)
   * - top hold, every mode at FF (sign-off)
     - +7.0 ps
     - +10.4 ps (func, FF, ``scan_in[7]``)
   * - flat hold, func at FF
     - +2.0 ps
     - +6.9 ps
   * - flat setup, worst
     - +12.4 ps (capture, SS)
     - -196.9 ps (capture, SS)
   * - top hold buffers (``cell_mix.py``)
     - 7.85%
     - 6.91%
   * - top SLVT share
     - 11.00%
     - 9.24%
   * - top cells routed
     - 19,865
     - 20,005
   * - static IR, functional workload at 1.25 x
     - VDD 12.27 mV, VSS 7.96 mV
     - VDD 12.17 mV, VSS 8.09 mV
   * - partition
     - R12's layout
     - the same figures in every check (setup +64.8 ps, hold +4.3 ps)

.. image:: R18_bisr_route.png
   :width: 700

Record and views
----------------

``make views RUN_NAME=R18`` wrote 39 files, none missing, in 250 s
(``build/views/``, with its manifest). The capture and shift SDC of the top
now time bits 4 to 7 of ``scan_in`` and ``scan_out`` against their own phase.
Both sign-off runs were whole runs with ``--record``, so ``runs/signoff.csv``
holds R18's figures.
