R06: port registers moved after the clock tree (rejected)
=========================================================

The routed partition of R05 failed sign-off's port skew, 88.7 ps against the
50 ps limit. The late registers (``u_tx.sum_data``, ``u_settings.cfg_q``,
``rst_q``) sit in clusters near the south edge and hang on leaf buffers that
the tree builder fed from branch points 60 to 85 um away. We added a step to
the clock-tree stage (``flow/scripts/port_skew.tcl``) that moves a late port
register to a new leaf buffer among the late registers, fed from the input of
its old leaf's driver, one level higher in the tree. Moves were judged with
placement parasitics, ``make cts-quad`` then ``make global-route-quad`` at
commit ``23084af`` with the script as it stood then.

The placement estimate liked the moves. At global route the picture was the
opposite:

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - after the tree, before the moves
     - after the moves
     - global route
   * - worst port register from the mean
     - 22.8 ps
     - 16.4 ps
     - 90.2 ps
   * - hold WNS at FF
     -
     - +9.8 ps (after repair)
     - -43.0 ps (after repair)

The new buffers hung on level-3 tree nets. One of them, ``clknet_3_4_0_clk_regs``,
ended with 12 loads and 59.9 fF, and its wire to ``clkbuf_port_1`` showed
379 ps of slew and 126 ps of delay at FF. The registers behind it
(``u_settings.cfg_q[20]`` first in scan chain 0) came so late that their
scan-input hold needed more delay than the 600 ps scan budget leaves setup
room for. ``hold_mend.tcl`` declined both endpoints (93 and 108 ps of setup
slack against the 200 ps that an HB4xp67 at SS needs):

::

  hold mend: u_settings.cfg_q[20]$_DFF_P_/SI left alone, 107.7 ps of setup slack
  hold mend: u_control.stat_state[0]$_SDFF_PN0_/SI left alone, 93.1 ps of setup slack
  9_global_route hold worst slack -43.0 ps, TNS -81.3 ps

Fix: a move is now tried only when the new feed's driver lies within 25 um of
the registers, so no long wire is added. On this partition that leaves no
move at all (``port skew: pass 1, 0 moves``), and the tree is the stock one as
in R05. Port skew therefore stays open for the partition (see R07). The run was
stopped in detailed routing.
