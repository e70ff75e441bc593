R09: whole sign-off of both levels and our own checks
=====================================================

``signoff run signoff/maia_quad.toml --record`` on the routed partition of R07
(commit ``3ac1fc5``), then ``signoff run signoff/maia_bisr.toml --record`` on
the routed top of R08 (commit ``b9bea17``), and our own checks on the same
databases (``scripts/cell_mix.py``, ``reset_check.py``, ``scan_sim.py``,
``flat_timing.py`` and ``ir_drop.py``, as ``make signoff`` calls them).

Partition
---------

The first whole run failed five checks for reasons of our own: the bench
required ``scan_out`` low, which fails every gate-level run on the stitched
netlist; the ECO's extraction dropped the router's patches from the database it
then wrote (15,707 minimum-area misses on M2, one shape missing from the GDS);
``test_mode``, which the partition does not read, was not allowed as unread;
and port skew. With the bench, the ECO and the configuration fixed, the second
run ends:

::

  SIGNOFF OPEN maia_quad (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack passes 54 of 54 items in every mode at SS and FF (setup +63.5 ps, hold
+1.4 ps), as do gatesim (24 of 24), equivalence, DRC, LVS, routing, the grid,
power (20.7 mW for the workload) and IR, coverage and mutants. The one open
check is port skew, 93.3 ps at SS against 50 ps.

Top
---

The top's whole run on the layout of R08 took 75 minutes on 6 jobs and ends:

::

  SIGNOFF FAIL maia_bisr (not signed off): 21 passed; failed: structure, crossings, ir, drc, parasitics, slack, electrical; open: levels

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - slack
     - 45 of 54; setup met everywhere
     - hold -30.7 ps at FF into ``u_receiver3`` from the partition (35
       endpoints): the flow's fast corner read the partition's slow view; hold
       -383 ps at SS in capture and shift from ``u_reg_port.ack_idle_q`` into
       its synchronizer, whose ``reg_clk`` chain sits after the clock mux and so
       delays the test clock too
   * - parasitics, electrical ``port_buffers``
     - 560 nets and ports
     - the fail-vector ports lie on their partitions' pins and connect without a
       wire or a port buffer
   * - electrical ``slew``
     - 3 pins, worst 346.8 ps at SS
     - left by repair at global route
   * - crossings, structure
     - 64 unlisted crossings, 15 unread write-data bits
     - entries were missing; with them, ``--only crossings,structure`` passes
       11 of 11 and 7 of 7
   * - drc
     - 36 markers of M4.S.2 on 274 of 1,368 windows
     - first at (393.66, 56.77) um, just above the partitions' south edge;
       not yet examined
   * - levels
     - open
     - the partition's own run is OPEN
   * - ir
     - VDD 2.67% against 1.9%, VSS pass
     - 18.7 mV at the record buffer's macro in the south strip, which has no
       VDD M8 strap below 49 um
   * - clocks (port skew, slew, latency), lvs, gatesim, bench, rtl, equiv,
       coverage, mutants, macros, grid, placement, corners, power, sdc,
       constrained, exceptions
     - pass
     -

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share, ``cell_mix.py``
     - pass: partition 13.05% of 31,500 cells, top 11.56% of 18,549
   * - hold-buffer area, ``cell_mix.py``
     - pass: partition 1.74% (77.0 um2), top 5.70% (157.3 um2)
   * - four-state reset check, ``reset_check.py``
     - pass on the RTL of both levels and on both routed netlists (4 control
       outputs of the partition, 7 of the top)
   * - scan shift simulation, ``scan_sim.py``
     - pass: partition 8 chains of 593 flops, 1,283 cycles; top 40 chains,
       2,217 cycles (1,615 s in Icarus); the routed netlists capture what the
       stitched ones do
   * - flat timing, ``flat_timing.py``
     - fail: setup met in every mode and corner (worst +11.2 ps in capture at
       SS); hold across the boundary -42.7 ps at FF into ``u_receiver3`` and
       -41.2 ps in capture at the fail-vector inputs of ``u_quad0``, and the
       reg_clk chain's test-mode misses as in sign-off. The script also reads
       the 560 wireless fail-vector nets as partly annotated
   * - static IR, functional peak at 1.25x, ``ir_drop.py``
     - fail: VDD 20.6 mV (3.27%), VSS 24.8 mV (3.93%) against 18.9 mV, with
       160.2 mW for the block; the top's drop is the larger part (17.0 and 22.7
       mV), worst in the south strip. An estimate: RTL register activity of the
       workload's overlap window, and the solver's no-load offset subtracted
       (up to 108 mV at the top)
   * - static IR, shift at 1.25x, ``ir_drop.py``
     - pass: VDD and VSS 9.1 mV (1.44%) with 35.1 mW for the block, every
       scan flop toggling in half of its phase's cycles

IR maps of both workloads (VDD left, VSS right, coloured up to the limit),
the top with its partitions' pins as loads and one partition fed at its pins:

.. image:: R09_ir_maia_bisr_func.png
   :width: 600

.. image:: R09_ir_maia_bisr_shift.png
   :width: 600

.. image:: R09_ir_maia_quad_func.png
   :width: 300

.. image:: R09_ir_maia_quad_shift.png
   :width: 300

Next: the partition's fast view at the top's fast corner, the ``reg_clk``
chain on the mux's functional input, an ECO for the three slews and the
fail-vector hold, M8 straps over the south strip, and the port-register
clusters of the partition.
