R11: both levels routed for closure, whole sign-off on one commit
================================================================

``signoff run signoff/maia_quad.toml --record`` and then ``signoff run
signoff/maia_bisr.toml --record`` at commit ``2c56955``, on the partition
routed again from global route and the top routed from its floorplan, with
our own checks from ``make signoff`` on the same databases.

What changed
------------

Partition
  The port registers at the foot of the east macro channel are on a branch of
  their own (R10). R10's whole run then failed only slew, 439 ps at an output
  buffer's input, because repair at global route aimed 5% under the 320 ps
  limit and the extracted wires came out slower. The margin is now 20%, and
  the ECO stage's swaps found no net over 300 ps. The ECO stage also removes
  110 supply vias at the macros' pin ends (the top's M4.S.2 markers of R09,
  design review finding 26).

Top
  A 14-row strip between the north edge and the partitions holds one BUFx4 for
  each of the 560 fail-vector ports, placed by script under its pin. The strip
  has no M5 or M6 supply, and 798 stacks of single vias feed its rails from
  M7. The core ends two rows below the north edge. The die grows by 4.32 um to
  570.078 x 237.6 um (135,451 um2, goal 137,000). Two pairs of narrower M8
  straps run over the summary strip. The partition's own view is read at each
  corner. The ``reg_clk`` alignment chain is on the mux's functional input,
  and chains on the test inputs of the core's and the register domain's muxes
  align both with quadrant 0 in the test modes (7 and 14 buffers). Four of the
  tree builder's delay buffers ahead of the core's mux came out, since the
  core was 127 ps after the partitions' port registers at SS and needed 10% of
  its area in hold buffers (trial at global route), and two or three ahead of
  each partition's reset register. Hold repair keeps a 15 ps margin.

Results
-------

::

  SIGNOFF PASS maia_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL maia_bisr (not signed off): 23 passed; failed: grid, ir, drc, slack, clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R09
     - R11
   * - partition port skew, SS
     - 93.3 ps
     - 42.8 ps
   * - partition setup, hold (sign-off)
     - +63.5, +1.4 ps
     - +64.8, +4.3 ps
   * - top: ports without parasitics, unbuffered ports
     - 560, 560
     - 0, 0 (parasitics and electrical pass)
   * - top slew over 320 ps
     - 3 pins, 346.8 ps
     - none (19 of 19 items)
   * - top hold in capture and shift, SS
     - -383 ps (219 endpoints)
     - -36.9 ps (2 endpoints, ``rst_n`` into the reset synchronizer)
   * - top hold in func, FF
     - -30.7 ps (35 endpoints)
     - -11.9 ps (9 endpoints)
   * - top setup, SS
     - +20.7 ps
     - +43.0 ps (flow's extraction)
   * - top port skew, SS
     - pass
     - 54.1 ps against 50 (``quad0_reset_q`` early)
   * - top hold buffers, SLVT
     - 5.70%, 11.56%
     - 7.75%, 11.19%
   * - top supply grid
     - pass
     - 1,576 VDD and 1,863 VSS pins cut off in the strip's top rows

Misses
------

The grid check found the top five rows of the north strip cut off:

::

  fail connected/VDD: 1576 pins and shapes are cut off: PHY_EDGE_ROW_872_Left_1747/VDD, ...
  [WARNING PSM-0038] Unconnected shape on net VDD at (0.000um, 236.241um) - (570.078um, 236.259um), layer: M1.

pdngen ends each M7 strap at its last M6 crossing, which lay at 235.848 um
(VDD) and 235.464 um (VSS), so the stacks on the rails above had no strap to
land on. ``pdn_strip.tcl`` now runs the M7 straps on to 237.12 um, and the
pins that pdngen gave the removed M6 straps at the die's edges go too. On the
new grid ``check_power_grid`` reports every shape of both nets connected.
``ir_drop.py`` could not solve the top's rails for the same reason (``PSM-0069
Check connectivity failed``), so the functional IR was not computed at the
top.

The DRC's one failing rule is new and has the same cause:

::

  fail rule/M7.AUX.3: 36 of 'M7 may not bend' at (192.43, 235.46) in maia_bisr, (192.46, 235.46) in maia_bisr, ...

The stacks' M7 pads at the rail of 235.44 um stick out past the VSS straps'
ends at 235.464 um. With the straps run on, the pads lie inside them. The
M4.S.2 markers of R09 are gone.

The levels check failed (``maia_quad: no run of its own has judged this
GDS``) because the partition's whole run had been restarted and was still
going when the top's run began. ``signoff run signoff/maia_bisr.toml --only
levels`` afterwards passes 1 of 1.

Port skew missed by 4 ps at SS: ``quad0_reset_q`` was 32.5 ps after the mean
at the clock-tree stage, and the count of delay buffers to remove rounds 1.5
up to 2.

The capture and shift hold miss is on ``rst_n``, which func does not check
for hold, so the flow's repair never saw it. The func miss at FF is on
``sum_data`` from ``u_quad3``. Repair left +14.1 ps at global route, and the
extracted layout lost 26 ps. The ECO stage found no data-path cell to slow.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check_floorplan.py --top``
     - pass, no M5 or M6 strap in the strip and no pin track on a supply shape
   * - ``cell_mix.py``
     - pass (13.05% and 11.19% SLVT, 1.64% and 7.75% hold buffers)
   * - ``reset_check.py``
     - pass on RTL and routed netlists of both levels
   * - ``scan_sim.py``
     - pass at both levels (top 40 chains)
   * - ``ir_drop.py``
     - fail: the top's rails could not be solved (grid, above); partition VDD
       3.75 mV, VSS 2.03 mV at 1.25 times the functional workload
   * - ``flat_timing.py``
     - not run on R11

.. image:: R11_bisr_route.png
   :width: 700

.. image:: R11_quad_route.png
   :width: 400
