R08: maia_bisr through clock tree, routing, hold ECO and GDS
============================================================

``make stitch-bisr`` and then the clock-tree to final stages of the top with
the routed partition's views of R07, scripts as committed in ``3ac1fc5``.
Three trial runs on a copy of the placed top (with R05's partition views) came
first and decided the points below.

.. image:: R08_bisr_route.png
   :width: 500

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - hold buffers
     - SLVT
   * - tree, before repair
     - -14.0
     - -433.0
     - -139.7
     -
     -
     - 2,597.9
     - 0
     - 12.5%
   * - after the tree and repair
     - +7.5
     - 0
     - +0.8
     -
     -
     - 2,737.8
     - 139.8 um2 (5.11%)
     - 11.6%
   * - global route and repair
     - +5.2
     - 0
     - +7.2
     - 0
     -
     - 2,760.1
     - 157.3 um2 (5.70%)
     - 11.6%
   * - detailed route, extracted
     - +20.7 (SS)
     - 0
     - -3.2 (FF)
     -
     - 0
     -
     -
     -

Detailed routing took 34 minutes on 10 threads (11.5 GB peak), with 5,996,
754, 452, 13 and 0 violations in its five iterations, 195,130 um of wire and
196,540 vias. The GDS holds the partition's routed layout four times.

What the trial runs showed, and what changed:

- Port buffers of the fail-vector ports, which lie on the partitions' own
  pins at the north edge, could only be placed beyond the partitions, and
  global routing never converged (83,837 overflow after 50 extra iterations).
  Such ports now keep their straight connection and their nets are kept from
  repair; afterwards global routing had no overflow.
- The top's scan ports were placed together right of the middle, and the
  chains of quadrant 0 crossed 280 um of the strip to arrive with 474 ps of
  slew (242 ps of setup missed). The scan ports now sit under their quadrant.
- The tree builder delays the top by the partition view's longest insertion
  path (385 ps at SS) where the partition's port registers see 297 ps, so the
  top's registers come 93 ps after the partitions'. Delaying the partitions'
  clocks to match at SS broke hold at the fail-vector inputs by 62 ps at FF,
  so the partitions are left as they are, and the top's scan inputs get
  400 ps outside in func instead of 500.
- The register port's inputs are timed on ``reg_clk`` into core registers and
  keep their hold check. The ``reg_clk`` tree now gets a chain of 22 buffers
  to arrive with the core tree, and the crossing's bound counts from the mean
  ``reg_clk`` arrival, like the port's input delay.
- The first row of the top sat on the die's south edge, where its VSS rail
  got no via stack; the rows now start two rows up.
- The repair in placement took out two of the phase generator's output
  buffers, which the test SDCs name; those cells are now kept.

The hold ECO found two endpoints under 3 ps and could change neither: both
are fail-vector ports wired straight to a partition pin, with no cell of the
top on the path. ``fv1_valid`` into ``u_quad1`` misses hold by 3.2 ps at FF
after extraction. The port's net has no room for a delay cell; a faster cell
in that partition's clock branch would move its pin 3 to 4 ps earlier, and is
the next step.
