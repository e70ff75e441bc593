R01: maia_quad placed
=====================

Commit ``cfd6110``, ``make place-quad NUM_CORES=6``: ORFS synthesis at WC, then
our floorplan, power grid, scan replacement, timing-driven global placement with
repair and the stage gate, and detailed placement. Timing is from OpenROAD at SS
in ``func`` with the func SDC, ideal clocks and placement parasitics, so it is an
estimate until the clock tree and routing exist.

.. image:: R01_quad_place.png
   :width: 400

The first run of the stage gate on the earlier database of the same flow found
2,518 repair buffers with no supply connection, because ``repair_design`` and
``repair_timing`` add cells after the last ``global_connect``. The supplies are
now connected after repair, and the gate passes.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 117.9 x 177.1 um, 2:3, 52.0% effective utilization at the floorplan
   * - cells (taps, fill and macros aside)
     - 29,556, of which 4,744 flip-flops (all SDFH but the synchronizers) and 18 clock gates
   * - SLVT share
     - 13.8% (LVT 20.5%, RVT 65.8%)
   * - WNS, TNS (setup, SS)
     - +105.8 ps, 0
   * - slew, capacitance, fanout violations
     - 0
   * - stage gate
     - ``GATE PASS 5 macros, no unconstrained endpoint, every supply pin connected``

The worst path runs from a sampled setting (``u_settings.set_q[17]``) through
its fanout buffers into the limit compare of the classifier's row counts
(``u_class.u_counts.limit_q[3]``), 14 cells deep, with no macro on it::

    u_settings.set_q[17]/QN (SDFHx1_ASAP7_75t_L)        53.0
    place1406/Y (BUFx6f_ASAP7_75t_L)  fanout 47        268.3
    _30141_/Y (OR5x1_ASAP7_75t_R)                      616.1
    u_class.u_counts.limit_q[3]/D                      832.2
    required                                           937.4   slack 105.8

The count loop, timed alone at SS (``make count-slice``), has 569.8 ps of
slack: the macro read of 239.8 ps with the 10% derate, then an AND2, OR3, OA211
and BUFx4f, 110 ps in all.

Not run here: hold (no tree), routing, parasitics from extraction, the test
modes.
