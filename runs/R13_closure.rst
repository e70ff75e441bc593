R13: flat timing's hold miss traced to the partition's views, and the top's ECO run again
==========================================================================================

The partition is R12's, unchanged. The top's ECO stage ran again on R12's
routed database with the scripts of commit ``10d3b5e``, then its final
stage. ``signoff run signoff/maia_bisr.toml --only timing --out
build/signoff_r13/maia_bisr`` timed the new layout, and ``flat_timing.py``
read both levels from that run and the partition's R12 run. No whole run of
the sign-off command was made on this layout; R14 and the release run are
the whole runs.

Cause
-----

R12's flat timing missed hold by 1.5 ps at FF in func on ``fv1_bits[37]``,
``[36]`` and ``[31]`` into ``u_quad1/u_ingress.take_bits``, which the top read
at +15.2 ps through the partition's view. The reference register of the
input budget is the same in both (318.8 ps at the top, 316.9 ps flat), and so
is the top's clock to ``u_quad1/clk`` (186.1 and 185.5 ps). The difference is
in the view's hold arc. In the partition alone at FF, with the func SDC and
R12's SPEF, the path from ``fv_bits[37]`` reads:

.. list-table::
   :header-rows: 1

   * - session
     - capture clock at the register
     - data from the pin
     - hold arc (clock + 5.0 ps - data)
   * - with the SDC's derates (0.95 early, 1.05 late)
     - 196.6 ps
     - 62.3 ps
     - 139.3 ps
   * - derates set to 1.0
     - 187.3 ps
     - 64.6 ps
     - 127.7 ps
   * - the view (``maia_quad_fast.lib``)
     -
     -
     - 126.7 ps (fall), 125.4 ps (rise)

``write_timing_model`` leaves the derates out of the arcs, so the view is
12.6 ps short of the derated arc here, and the rest of the 16.7 ps lies in
the clock pin's slew and the wire into the pin (design review finding 28).

Fix
---

The ECO's delay cells hold each hold endpoint whose path crosses a
partition's pin to 22 ps in the view and size the cells for 28 ps, instead
of 14 and 20 ps.

::

  eco: 191 cells swapped, hold worst slack 3.8 ps at FF, setup worst slack 14.3 ps at SS
  eco delay: 14 endpoints under 8 ps (22 ps on paths through a partition pin) in func or capture
  eco delay: HB2xp67_ASAP7_75t_R before u_quad1/fv_valid (hold 13.6 ps at FF, - ps at SS, func setup room 298.1 ps)
  eco delay: HB1xp67_ASAP7_75t_R before u_quad1/scan_in[4] (hold 19.2 ps at FF, - ps at SS, func setup room 349.5 ps)
  eco delay: HB1xp67_ASAP7_75t_R before u_quad1/fv_bits[37] (hold 19.3 ps at FF, - ps at SS, func setup room 261.9 ps)
  eco delay: HB1xp67_ASAP7_75t_R before u_quad1/fv_bits[36] (hold 19.5 ps at FF, - ps at SS, func setup room 261.7 ps)
  eco delay: 14 delay cells, 20546 nets to route again
  11_final: worst slack max 17.54 (SS), worst slack min 12.08 (FF)

Results
-------

::

  SIGNOFF PARTIAL maia_bisr (not signed off): 8 passed
  figures: period_ns=1 setup_slack_ns=0.011054 hold_slack_ns=0.008102 timed_endpoints=26377

  mode     corner  setup WNS  setup TNS   hold WNS   hold TNS  crossing setup  crossing hold  (ps)
  func     SS           23.7        0.0       13.0        0.0            69.9           18.0
  func     FF          183.0        0.0        0.1        0.0           241.6            0.1
  capture  SS           61.6        0.0       11.8        0.0            61.6           39.2
  capture  FF          538.5        0.0        6.9        0.0           538.5           11.7
  shift    SS          832.6        0.0       11.8        0.0          1560.9           45.8
  shift    FF          979.8        0.0        6.9        0.0          1808.7           17.3
  FLAT TIMING PASS

.. list-table::
   :header-rows: 1

   * - figure (top)
     - R12
     - R13
   * - setup, worst of every mode and corner (sign-off)
     - +17.3 ps (func, SS)
     - +11.1 ps (func, SS, ``fuse_ready`` into ``u_fuse_tx.skid_data_q[2]``)
   * - hold, func at FF (sign-off)
     - +9.6 ps
     - +11.9 ps
   * - hold, capture and shift at FF (sign-off)
     - +7.8 ps
     - +8.1 ps
   * - flat hold, func at FF
     - -1.5 ps (3 endpoints)
     - +0.1 ps (``fv1_bits[31]``)

Flat timing passes, but only by 0.1 ps: ``fv1_bits[31]`` got no delay cell,
although the top reads it at +16.6 ps, under the 22 ps threshold. The ECO's
search asked ``find_timing_paths`` for 1,000 paths a group, and at FF there
are more endpoints than that under 22 ps, so the search stopped before this
one. Commit ``0effd21`` reads every endpoint under the threshold and stops
the session if the search fills its count (R14).

The setup slack fell from +17.3 to +11.1 ps on the ``fuse_ready`` input (550
ps budget), which the ECO did not touch; the full reroute from the guides
moves such paths by a few picoseconds.

.. image:: R13_bisr_route.png
   :width: 700
