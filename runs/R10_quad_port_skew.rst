R10: the partition's port registers on a branch of their own
==========================================================

The partition's whole run of R09 stayed open on port skew, 93.3 ps at SS
against 50 ps. Reading the routed tree showed why. The clock pin sits at the
foot of the west macro channel, the tree builder's root lies north of the
macro tier, and the port registers at the foot of the east channel
(``u_settings.cfg_q``, the lower ``u_tx.sum_data`` and ``rst_q``) hung on one
level-5 buffer at the channel's top, which drove eight leaf buffers down an
85 um wire:

::

  clkbuf_5_18__f_clk_regs/Y (BUFx12)   8 loads  37.2 fF   slew  40.9   +29.5
  clkbuf_leaf_257_clk_regs/A (BUFx8)                      slew 177.1   +52.8
  clkbuf_leaf_257_clk_regs/Y (BUFx8)  11 loads             slew  28.6   +53.6

Placement parasitics put that wire at 19 ps and the whole skew at 22.8 ps, so
the clock-tree stage could not see it. We judged the fixes at global route,
in a trial session on the clock-tree database (global route, no repair):

.. list-table::
   :header-rows: 1

   * - trial
     - worst port register from the mean, SS
     - FF
   * - tree as built
     - 58.1 ps
     - 49.7 ps
   * - relay buffers at the far leaves, fed from the level above
     - 59.9 ps (the relay's input wire then showed 228 ps of slew)
     - 50.8 ps
   * - branch from a tap beside the clock pin, over the macros' south edge
     - 37.4 ps
     - 33.5 ps

The third one went into ``flow/scripts/port_skew.tcl``. The leaf buffers of
port registers within 25 um of the south edge (82 port registers among the
registers they clock) come off the tree onto a root among them, clusters of
at most 20 um get a BUFx12 each, and the root is fed from a tap beside the
clock pin through delay buffers that bring the branch's port registers to the
others' mean at SS. Only cells are added to the branch, so it keeps its delay
through routing and across corners. The stage placed seven delay buffers
(``port skew: 7 delay buffers, the branch's 82 port registers -0.5 ps before
the other 192``).

The partition was then routed again from the clock tree (``make
route-quad``), and the whole run of ``signoff run signoff/maia_quad.toml``
read:

.. list-table::
   :header-rows: 1

   * - figure
     - R07 / R09
     - R10
   * - port skew at SS, TT, FF
     - 93.3, 83.1, 77.4 ps
     - 42.8, 34.6, 30.4 ps
   * - setup, hold (sign-off)
     - +63.5, +1.4 ps
     - +63.6 ps at SS, +4.9 ps at FF (flow's final report)
   * - mean port latency SS, TT, FF
     - 297.1, 228.7, 190.1 ps
     - 273.6, 205.9, 167.3 ps
   * - cells, hold buffers
     - 31,500, 1.74%
     - 31,471, 1.65% (global route)

::

  SIGNOFF FAIL maia_quad (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
  fail slew/func/SS: 5 pins over; worst output2158/A 0.4391 ns (at most 0.32), u_settings.set_q[19]$_DFF_P_/D 0.3589 ns (at most 0.32)

Clocks failed only because the pending row for port skew no longer had a
miss under it, and the row was removed. Slack passed 54 of 54 items, and DRC,
LVS, gatesim, IR, mutants and the die-area goal (21,199 um2 against 22,000)
passed.

Slew is new. The ECO stage's threshold-voltage swaps took eleven nets over
300 ps down to six and could not go further (``eco: slew left at
_28076_/Y 439.1 ps``). Repair after global route aimed only 5% under the
limit, so the margin went to 20% and the partition was routed again from
global route (R11).

The ECO stage also removes 110 supply vias at the macros' pin ends, the cause
of the top's M4.S.2 markers (design review finding 26).

.. image:: R10_quad_route.png
   :width: 600
