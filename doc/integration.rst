Integration notes
=================

These notes are for the chip team that places ``maia_bisr`` next to the eMRAM
test controller and the fuse controller. Ports, registers and formats are in the
interface description, and operation in the specification.

Placement and pins
------------------

The block is a hard macro of 565.9 x 233.3 um, routed on M2 to M7, with power
on M7 to M9. Its VDD and VSS straps on M9 are fed from bumps on a 50 um grid
over the block, the two rails offset by 25 um in x and y. Nothing of the chip may
route over the block below M8.

All four fail-vector ports are on the north edge, in the order of
``flow/pins/north_order.txt``, quadrant 0 at the west. That order matches the
test controller's frozen pin order and must not be changed by either side. The
fuse link, the register port, the clock, the resets and the test ports are on
the south edge. The scan ports of each quadrant's chains sit under that
quadrant, and those of the top's own chains between quadrants 2 and 3.

Clocks and resets
-----------------

``clk`` and ``reg_clk`` are independent. The block contains its own
synchronizers for ``reg_req``, for the acknowledge, and for both resets, so no
outside relation between the clocks is assumed. Both resets may be asserted
asynchronously. Each must stay low for its minimum length (16 core clock cycles
for ``rst_n``, 8 ``reg_clk`` cycles for ``reg_rst_n``) with its clock running,
because every register but the synchronizers resets synchronously.

After ``rst_n`` the partitions clear their macros, which takes about 260 cycles.
The test controller may offer vectors at any time, and they are taken once
``fv<q>_ready`` rises.

Fuse link
---------

A record is four sections and a closing word with ``fuse_last``. A reset of the
core drops ``fuse_valid`` even in the middle of a record, so the fuse controller
must discard a record that ends without its closing word, and must check the
CRC-16 of every record before it burns fuses. Record numbers start at 0 after
each reset.

Test modes
----------

``test_mode`` selects the test clocks and must be static during test. Set it
while ``clk`` is stopped or running. The first ``shift_ph0`` edge follows the
third ``clk`` rising edge at which ``test_mode`` is high, and the phases follow
at 2.5 ns intervals with ``clk`` at 400 MHz. The scan chains of the top and of
quadrant 0 shift on ``shift_ph0``, and those of quadrant ``q`` on
``shift_ph<q>``, so the tester must present each chain's bit before its own
phase edge. ``scan_enable`` must change within 1 ns after a ``shift_ph0`` edge.

Views
-----

``make signoff`` (or ``make route-quad route-bisr``) writes the hand-off views
under ``build/flow/``: for each level ``11_final.gds``, ``11_final.v``,
``11_final.def`` and the SPEF of each corner, and for ``maia_quad`` its LEF
abstract and Liberty views at SS, TT and FF in ``final/``. The SDCs are the
files in ``constraints/``. Each partition's views were written one corner a
session, from the func SDC with no driving cell on the clock port.

Inside the block, the port registers of a partition see the clock 297 ps
(SS), 229 ps (TT) and 190 ps (FF) after the partition's clock pin on average.
The top's tree is delayed by the partition's insertion delay, so the paths
between the two levels are timed inside the block, and the chip sees only the
block's own port budgets.

