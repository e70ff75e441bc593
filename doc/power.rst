Power and static IR
===================

Both levels share one supply, VDD and VSS, fed from bumps over the block. The
partition's grid ends in supply pins on its M6 straps, and the top's M7 straps
join those pins. Because the current of a partition flows through the top's
grid first and then through its own, the static drops of the two levels add,
and we judge their sum.

Supply grid
-----------

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - level
   * - M1, M2
     - 0.018 um rails on every row, 0.54 um pitch per rail
     - both
   * - M5, M6
     - 0.12 and 0.288 um, 4.32 um pitch
     - both (partition pins on M6)
   * - M7
     - 0.544 um, 10 um pitch per rail
     - top
   * - M8, M9
     - 1.6 um, 50 um pitch per rail, the rails 25 um apart
     - top

Each rail's bumps sit where its own M9 and M8 straps cross, so they form a
50 um grid per rail with VSS 25 um from VDD in x and in y. On the current grid
the first VSS bump is at (24.2, 24.2) um and the first VDD bump at
(49.2, 49.2) um, which gives 55 VSS and 44 VDD bumps on the 565.9 x 233.3 um
die. In the database the VSS straps sit at the offset and VDD 25 um further
on, so VDD is not at (25, 25) um as the grid script's comment says.
``scripts/gen_bumps.py`` therefore reads the strap centres from the database,
checks the 50 um pitch and the half-pitch offset, and writes the points to
``signoff/maia_bisr.power.toml`` as ``[power] sources``, which the top's
sign-off configuration includes. Rerun it
whenever the grid changes::

    python3 scripts/gen_bumps.py --odb build/flow/maia_bisr/3_pdn.odb

Budget
------

The requirement is at most 3% static drop per rail at 1.25 times the power of
each workload, at the corner where the power is computed. We compute power at
SS, so the supply is 0.63 V and the limit is 18.9 mV for the top's drop plus
the partition's own drop. The sign-off tool's ir check is a different measure
(the workload's average power against 1.9% at the top and 0.5% in the
partition, as the specification's budget table splits it), and it does not
replace this one.

Workloads
---------

.. list-table::
   :header-rows: 1

   * - workload
     - activity
     - macros
   * - ``func``
     - toggle rates of the overlap window of the bench run ``+test=workload``,
       where all four quadrants accumulate at 50% fail density while the
       allocator searches (2,158 to 3,617 ns, 1,459 cycles at 1 GHz)
     - 4 mW per 256x128 macro, 2 mW per smaller macro
   * - ``shift``
     - every scan flop output and scan input toggles in half of the 100 MHz
       phase cycles, the top and quadrant 0 on ``shift_ph0`` and quadrant
       ``q`` on ``shift_ph<q>``
     - a tenth of the ``func`` figure, or Liberty's figure if that is higher

The window of ``func`` comes from an RTL run, since a gate-level run of both
final netlists did not fit (Verilator was still elaborating after 28 minutes,
at 5.5 GB). We set each RTL register bit's toggle rate on the netlist flop that
carries its name (4,606 of the partition's 4,744 flops) and on the drivers of
nets that keep an RTL name, and OpenSTA propagates the rest. The ``func``
figures are therefore an estimate. Static analysis uses average current, so the
stagger of the four phases does not change the ``shift`` result, but each
quadrant's flops are timed on their own phase clock.

Cell power comes from OpenSTA with the SS libraries, the level's SDC and its
extracted parasitics where they exist (placement estimates otherwise). Every
instance then gets 1.25 times its power, and at the top each ``maia_quad``
instance gets 1.25 times its own quadrant's total.

Analysis
--------

OpenROAD's PSM solves each rail of each level. The platform gives M8 and M9 no
resistance, which stops PSM (PSM-0021), so we set 8.4e-3 and 8.9e-3 kohm/um at
minimum width (0.336 and 0.356 ohm per square) from the extraction rules. The
sign-off tool takes 0.4 ohm per square for M9, about 12% more. M9 carries
little current here, since every crossing of a rail's M9 and M8 straps has a
bump. The top is fed at its bumps, and each partition's current enters the top
at its supply pins. The partition is fed at its own pins, with the power of the
quadrant that draws the most.

PSM's solution is not flat when every instance draws nothing. On the thin M1
and M2 rails it shows up to 66 mV at the top and 28 mV in the partition with no
load at all, which can only be the solver's own error. The solve is linear in
the load (the drops of the macros alone and of the other cells alone added up
to the drop of both within 0.1 mV), so we solve each rail once without load and
subtract that solution node by node. The report gives the worst no-load error
that was taken off.

PSM joins a macro's supply pin to the grid at the centre of each pin shape. The
partition's M6 pins run across its whole width and the RAMs' M4 pins across
theirs, so a block's whole current would enter the grid on its centre line. On
the placed top that put 18 to 21 mV at three of the partitions' pins in
``func``. The analysis therefore adds short pieces of every block pin each 2 um,
in its own session and not in the database, so that the current enters along
the whole pin as the block's own grid delivers it. The top then treats each
partition as a conductor that joins all of its pins, and the partition is
analysed with ideal supplies at those pins, which is the usual split between
levels.

The judged figure for each rail is the top's worst drop plus the partition's
worst drop. The top's drop at each partition's pins is reported as well, since
it is the part of the top's drop that really adds to the partition's.

Results
-------

These figures are from the placed top (no clock tree or routing yet, so its
parasitics are placement estimates) and the routed partition with its
slow-corner SPEF.

.. list-table::
   :header-rows: 1

   * - workload
     - rail
     - top (mV)
     - partition (mV)
     - sum
     - verdict
   * - ``func``
     - VDD
     - 13.00
     - 3.63
     - 16.63 mV, 2.64%
     - within 3%
   * - ``func``
     - VSS
     - not computed
     - 2.06
     - not computed
     - fails
   * - ``shift``
     - VDD
     - 4.38
     - 0.61
     - 4.99 mV, 0.79%
     - within 3%
   * - ``shift``
     - VSS
     - not computed
     - 0.61
     - not computed
     - fails

At 1.25 times ``func`` the block draws 156.6 mW. Each partition draws 35.7 mW,
of which 25 mW is its five macros, and the top's own cells draw 1.3 mW beside
12.5 mW in its macros. At 1.25 times ``shift`` the block draws 32.5 mW.

The top's worst ``func`` drop is at the record buffer's RAM at the bottom of
the south strip. The first VDD M8 strap is at y = 49.2 um, so the strip's VDD
current below it climbs the M7 straps. At the partitions' pins the top drops
3.1 to 4.9 mV, so the drop that really adds to a partition's is about 8.5 mV.

The top's VSS cannot be solved on the placed database. Its bottom M1 and M2
rail (y = 0) lies on the die edge and has no via up to the M5 straps, so 30
cells and taps of row 0 hang on it, and PSM stops with PSM-0069. The script
then exits with an error, as it does for any rail it cannot compute.

Running it
----------

::

    python3 scripts/ir_drop.py --workload func
    python3 scripts/ir_drop.py --workload shift

The defaults are the final databases of both levels
(``build/flow/maia_bisr/11_final.odb`` and ``build/flow/maia_quad/11_final.odb``)
and their slow-corner SPEF, and ``--top-odb`` and the other options take other
inputs. Each run writes ``build/ir/WORKLOAD/report.txt`` and two maps,
``build/ir/maia_bisr_WORKLOAD.png`` and ``build/ir/maia_quad_WORKLOAD.png``,
with VDD on the left and VSS on the right. The colour runs from blue (no drop) to
red at the limit, and white marks a pin beyond it. The exit code is 0 when every
rail is within the limit, 1 when a rail is over it, and 2 when a rail or an
input could not be computed or read. ``--judge-only`` judges the voltage files
of an earlier run again.
