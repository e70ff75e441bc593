R16: the release's top with paths through a partition pin held to 30 ps
=======================================================================

R15's flat timing missed hold by 0.3 ps on ``fv1_bits[37]``, which the top's
ECO had read at +22.1 ps through the partition's view, just above its 22 ps
threshold for paths through a partition pin (``R15_release.rst``). R16 runs
the top's ECO stage again on R15's routed top with that threshold raised to
30 ps and the target to 34 ps, then its final stage, on 8 threads (12:33 to
13:28 for the ECO). The partition is R15's. ``signoff run
signoff/maia_bisr.toml --only timing`` timed the new layout, and
``flat_timing.py`` read it with the partition's R15 run. ``cell_mix.py``
counted the top.

The run used ``eco_ends.tcl`` with only the two numbers changed. The
committed file also has the comment brought up to date, so a build from the
committed files runs the ECO stage again, with the same commands.

ECO
---

::

  eco: 126 cells swapped, hold worst slack -18.6 ps at FF, setup worst slack 25.8 ps at SS
  eco ends: 2237 hold endpoints under 30.0 ps at fast
  eco delay: 115 endpoints under 8 ps (30 ps on paths through a partition pin) in func or capture
  eco delay: 115 delay cells, 20528 nets to route again
  [INFO DRT-0199]   Number of violations = 0.

The swaps are R15's, since the threshold only decides which endpoints get
delay cells. R15 gave cells to 49 endpoints, R16 to 115: 84 HB1, 25 HB2, 4
HB3 and 2 HB4 cells.

Results
-------

::

  SIGNOFF PARTIAL maia_bisr (not signed off): 8 passed

  mode     corner  setup WNS  setup TNS   hold WNS   hold TNS  crossing setup  crossing hold  (ps)
  func     SS           24.2        0.0       16.1        0.0            71.5           27.5
  func     FF          207.1        0.0        2.0        0.0           246.4            5.3
  capture  SS           12.4        0.0       14.7        0.0            12.4           51.0
  capture  FF          514.8        0.0        6.9        0.0           514.8           12.5
  shift    SS          795.0        0.0       23.5        0.0          1575.2           60.8
  shift    FF          956.1        0.0        6.9        0.0          1815.4           18.4
  FLAT TIMING PASS

  maia_bisr  19865 cells, SLVT 11.00%, cell area 2891.0 um2, hold buffers 226.9 um2 (7.85%)

.. list-table::
   :header-rows: 1

   * - figure (top)
     - R15
     - R16
   * - setup, worst of every mode and corner (sign-off timing)
     - +16.2 ps
     - +24.2 ps (func, SS)
   * - hold, every mode at FF (sign-off timing)
     - +7.6 ps
     - +7.0 ps
   * - flat hold, func at FF
     - -0.3 ps
     - +2.0 ps
   * - flat hold on a fail-vector input, func at FF
     - -0.3 ps (``fv1_bits[37]``)
     - +5.3 ps (``fv1_bits[61]``)
   * - flat setup, worst
     - +10.6 ps
     - +12.4 ps (capture, SS)
   * - hold buffers (``cell_mix.py``)
     - 7.72%
     - 7.85%
   * - port skew at SS (sign-off timing)
     - 33.1 ps
     - 33.2 ps

The setup gain at SS is on a path inside ``u_allocator`` that no delay cell
touches, so it comes from the full reroute, not from the change. The hold-buffer share is within its 8%, but only 0.15% is left.

After the commit that holds this change, our own checks ran on R16's top
as well (``make scan-sim-bisr reset-check ir-drop`` in the same checkout)::

  PASS every chain shifts its length with its parity, before and after capture, and the routed netlist captures what the stitched one does
  PASS 7 control outputs are 0 or 1 from the first edge after reset on
  Static IR, workload func, corner SS (0.63 V), 1.25 x workload power
  VDD       8.52          3.75    12.27    1.95      3.0
  VSS       5.92          2.03     7.96    1.26      3.0
  PASS every rail within the limit

Static IR of the shift workload (``make ir-drop``, the same checkout) ended
after that commit, with the same figures as R15::

  Static IR, workload shift, corner SS (0.63 V), 1.25 x workload power
  VDD       3.56          0.61     4.17    0.66      3.0
  VSS       1.87          0.62     2.49    0.39      3.0
  PASS every rail within the limit

Not run on R16: the whole sign-off of the top (only its timing group ran)
and the views. R16 is not a release: release 1.0 needs a new release run from the
commit that holds this change.

.. image:: R16_bisr_route.png
   :width: 700
