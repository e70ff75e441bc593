R07: maia_quad routed again, with the hold ECO
==============================================

``make route-quad NUM_CORES=6`` from the stitched partition of R04/R05, with
the fixes that R05 listed (buffer and net names of the ``scan_enable`` tree,
slew repair with a 5 ps margin at global route, output port buffers), the port
register step of R06 in its final form (no move qualified), views per corner
in ``final/`` and then ``make final-quad``, which ran the hold ECO stage and
the final stage again. Scripts as committed in ``ee78b43``.

.. image:: R07_quad_route.png
   :width: 400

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
     - +36.8
     - 0
     - -57.9
     -
     -
     - 4,344.2
     - 0
     - 13.4%
   * - after the tree and repair
     - -4.6
     - -4.6
     - +9.8
     -
     -
     - 4,413.7
     - 69.5 um2 (1.57%)
     - 13.1%
   * - global route and repair
     - +21.6
     - 0
     - +7.2
     - 0
     -
     - 4,428.7
     - 77.0 um2 (1.74%)
     - 13.1%
   * - detailed route, extracted
     - +66.2 (SS)
     - 0
     - -0.5 (FF)
     -
     - 0
     -
     -
     -
   * - hold ECO, extracted
     - +66.2 (SS)
     - 0
     - +1.4 (FF)
     -
     - 0
     -
     -
     -

Detailed routing took 56 minutes on 6 threads (13.9 GB peak), with 246,711 um
of wire and 327,537 vias, and ended with no violations. The port registers'
clock arrivals at global route were 58.1 ps from their mean at worst (R05
measured 88.7 ps in sign-off).

The extracted hold at FF missed by 0.5 ps at one endpoint
(``g_cnt[2].u_slice.inc_q[3]``). The first ECO inserted an HB1 delay cell and
let the router take the touched nets. That router pass started over the whole
layout (413,124 violations a third of the way into its first iteration) and was
stopped. The ECO now moves a cell of the failing path to the next slower
threshold voltage, which keeps its footprint and pins, so the routing stays as
it is:

::

  eco: place1803 from BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_R for g_cnt[2].u_slice.inc_q[3]$_SDFFCE_PN0P_/D (hold -0.5 ps)
  eco: 1 cells swapped, hold worst slack 1.4 ps at FF, setup worst slack 61.0 ps at SS

The partition's port registers see the clock at 297.1 ps (SS), 228.7 ps (TT)
and 190.1 ps (FF) on average, as written beside the views for the top.
