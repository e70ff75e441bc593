R14: the top's ECO with every boundary endpoint read
====================================================

The partition is R12's, unchanged. The top's ECO stage ran again on R12's
routed database with the scripts of commit ``0effd21``, in which the delay
ECO reads every hold endpoint under the boundary threshold (R13 read only
the first 1,000 of each path group), then its final stage, on 8 threads.
``signoff run signoff/maia_bisr.toml --only timing --out
build/signoff_r14/maia_bisr`` timed the new layout, ``flat_timing.py`` read
both levels from that run and the partition's R12 run, and ``cell_mix.py``
counted both levels. Then ``signoff run signoff/maia_bisr.toml -j 7 --out
build/signoff_r14_whole/maia_bisr`` made a whole run of the top on the same
layout at commit ``a9b7775`` (flow unchanged since ``0effd21``), with the
partition's R12 run as the levels check's partition: **SIGNOFF PASS
maia_bisr**, 30 checks passed (frozen, antenna, rebuilt and faults not
applicable), in 75 minutes.

ECO
---

::

  eco: 191 cells swapped, hold worst slack 3.8 ps at FF, setup worst slack 14.3 ps at SS
  eco ends: 1405 hold endpoints under 22.0 ps at fast
  eco ends: 0 hold endpoints under 22.0 ps at slow
  eco delay: 22 endpoints under 8 ps (22 ps on paths through a partition pin) in func or capture
  eco delay: HB1xp67_ASAP7_75t_R before u_quad1/fv_bits[31] (hold 20.4 ps at FF, - ps at SS, func setup room 259.8 ps)
  eco delay: HB1xp67_ASAP7_75t_R before u_quad1/fv_bits[26] (hold 20.8 ps at FF, - ps at SS, func setup room 259.0 ps)
  eco delay: HB1xp67_ASAP7_75t_R before u_quad1/fv_bits[30] (hold 21.1 ps at FF, - ps at SS, func setup room 258.4 ps)
  eco delay: 22 delay cells, 20538 nets to route again
  11_final: worst slack max 12.35 (SS), worst slack min 10.85 (FF)

With 1,405 endpoints under 22 ps at FF, R13's search of 1,000 paths a group
had stopped short of the boundary endpoints between about 20 and 22 ps.
R14 gives cells to eight more of them, among them ``fv1_bits[31]``, which
flat timing passed by 0.1 ps in R13.

Results
-------

::

  SIGNOFF PARTIAL maia_bisr (not signed off): 8 passed
  figures: period_ns=1 setup_slack_ns=0.005882 hold_slack_ns=0.007725 timed_endpoints=26377

  mode     corner  setup WNS  setup TNS   hold WNS   hold TNS  crossing setup  crossing hold  (ps)
  func     SS           18.9        0.0       13.0        0.0            69.9           18.1
  func     FF          176.8        0.0        4.0        0.0           241.8            4.0
  capture  SS           64.2        0.0       11.3        0.0            64.2           41.1
  capture  FF          538.9        0.0        6.9        0.0           538.9           11.8
  shift    SS          833.7        0.0       11.3        0.0          1562.2           45.8
  shift    FF          980.4        0.0        6.9        0.0          1809.5           17.3
  FLAT TIMING PASS

  maia_bisr  19690 cells, SLVT 10.98%, cell area 2881.5 um2, hold buffers 215.2 um2 (7.47%)

  PASS  ir           2 of 2 items passed, 2750 s
  PASS  drc          3 of 3 items passed, 4462 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS maia_bisr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure (top)
     - R12
     - R13
     - R14
   * - setup, worst of every mode and corner (sign-off)
     - +17.3 ps
     - +11.1 ps
     - +5.9 ps (func, SS)
   * - hold, func at FF (sign-off)
     - +9.6 ps
     - +11.9 ps
     - +10.8 ps
   * - hold, capture and shift at FF (sign-off)
     - +7.8 ps
     - +8.1 ps
     - +7.7 ps
   * - flat hold, func at FF
     - -1.5 ps
     - +0.1 ps
     - +4.0 ps (``fv1_bits[60]``)
   * - hold buffers (``cell_mix.py``)
     - 7.45%
     - not counted
     - 7.47%

The worst setup path in all three runs is the same, from ``fuse_ready`` (550
ps budget) into ``u_fuse_tx.skid_data_q[2]``, and it fell from +17.3 to +5.9
ps. Its capture flip-flop is one that the ECO's hold swaps moved from LVT to
RVT (``SDFHx1_ASAP7_75t_R``), for the hold of the scan path that its output
starts, and the RVT flop's setup time and the reroute both count against the
``fuse_ready`` path. The swap loop judges setup room on the paths through the
swapped cell's output only; judging it on the paths into the cell as well
would keep such a swap off a flop whose own input is tight. This is left for
the next layout change, and the release run reads it again on its own
layout.

.. image:: R14_bisr_route.png
   :width: 700
