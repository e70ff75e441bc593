Integration notes
=================

``maia_bisr`` is a hard macro that sits between the eMRAM test controller and
the fuse controller. It contains four ``maia_quad`` partitions and needs one
supply, two clocks, two resets and the test controls. Ports, registers and
link formats are in the interface description, and operation in the
specification.

Figures come from R17, the release run of release 1.0, whose layouts both
pass sign-off with the release bars and every own check (commit
``3711817``), unless another run is named. R18 (commit ``270b38f``) adds two
fixes: a register access cut by ``rst_n`` is acknowledged once with a whole
value, and the capture and shift constraints time scan chains 4 to 7 against
their own phase. R19 (layout at ``d6488c1``, the top's sign-off at
``1c6e333``) closes R18's top with an ECO: both levels end SIGNOFF PASS and
every own check passes, flat timing included. R19's views carry both fixes
but come from no release run; the views of release 1.0 are R17's.

Outline and pins
----------------

The block is 570.078 x 237.6 um. The partitions line the north edge below a
4.32 um strip of port buffers, quadrant 0 at the west (``u_quad0`` at x =
32.160 to 151.122 um, each next one 128.928 um further east), and the top's
own logic and macros fill a 55 um strip along the south edge. Every signal
pin is on M5, on the north or south edge. No pin is on the east or west edge.
The positions below are the pins' centres in R17's abstract.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - x (um)
   * - ``fv0_*`` to ``fv3_*``, 140 each
     - north
     - 34.1 to 149.1, 163.1 to 278.1, 292.0 to 407.0, 421.0 to 536.0
   * - ``reg_*``, ``reg_clk``, ``reg_rst_n``
     - south
     - 0.8 to 30.1
   * - ``scan_in``, ``scan_out`` of quadrant ``q`` (bits ``8q+8`` to ``8q+15``)
     - south
     - inputs 32.9 to 33.6, outputs 91.0 to 95.7, each plus 128.93q
   * - ``test_mode``, ``scan_enable``
     - south
     - 225.1 to 225.2
   * - ``clk``, ``rst_n``
     - south
     - 259.9 to 260.0
   * - ``scan_in``, ``scan_out`` of the top (bits 0 to 7)
     - south
     - 358.8 to 360.2
   * - ``fuse_*``
     - south
     - 283.4 to 286.7

The north pins follow the eMRAM test controller's frozen order
(``flow/pins/north_order.txt``), which neither side may change. Within each
quadrant's group come ``fv<q>_valid``, ``fv<q>_ready``, ``fv<q>_kind``,
``fv<q>_last`` and ``fv<q>_row[0]`` to ``[7]`` from the west, then
``fv<q>_bits[0]`` to ``[127]``. Each of these ports meets one BUFx4 of the top in a strip of rows between
the north edge and the partitions, straight under its pin, so the chip's
drivers see a buffer input. The views list every north pin with its
position.

Layers and routing over the block
---------------------------------

The partitions route on M2 to M6, and the top routes on M2 to M7. The supply
grid uses M1 and M2 rails and straps on M5 to M9. The abstract therefore blocks
M1 to M9 over the whole outline, and the chip may route nothing over the block.
The chip connects to the block only at its signal pins and at the bumps on the
M9 straps.

Note that the M9 straps end 9 nm beyond the north edge (y = 233.289 um), and
the abstract's obstructions 23 nm beyond it, so the chip must keep its own M9
shapes that far off.

Supply and bumps
----------------

The block has one supply, VDD at 0.7 V nominal (0.63 V at SS and 0.77 V at FF,
as the models are characterized) and VSS. Both are fed from bumps over the
block, each bump where its rail's M9 strap (vertical) crosses its M8 strap
(horizontal). Both straps are 1.6 um wide and 50 um apart for each rail, and
the rails are 25 um apart. The bumps below are those of the R17 grid, unchanged since R08.

.. list-table::
   :header-rows: 1

   * - rail
     - bumps
     - x (um)
     - y (um)
   * - VDD
     - 44 (11 x 4)
     - 49.2 + 50i, i = 0 to 10
     - 49.74 + 50j, j = 0 to 3
   * - VSS
     - 55 (11 x 5)
     - 24.2 + 50i, i = 0 to 10
     - 24.74 + 50j, j = 0 to 4

The abstract gives each rail's whole M8 and M9 straps as its supply pin. The
block draws 152.9 mW at 1.25 times its functional peak and 34.9 mW at 1.25
times shift power, at SS. These are estimates, since the top's activity
comes from RTL register activity (the partition's from a gate-level run of
its routed netlist) and the macros' power only from their Liberty views. Two
pairs of narrower M8 straps run over the south strip (R11); they carry no
bumps, so the bump pattern stays as above.

Static IR
---------

The requirement is at most 3% static drop per rail at 1.25 times the power of
each workload, 18.9 mV at SS (0.63 V). The block's 3% counts from its bumps,
with ideal supplies at the bumps, and covers the top's grid and the
partition's together. Drop in the package, the bumps and the chip's supply
network up to the bumps is not part of it and must be budgeted by the chip
team. Inside the block, the 3% at 1.25 times peak is 2.4% at the workload's
power, of which 1.9% goes to the top and 0.5% to the partition (Power and
static IR, Budget).

.. list-table::
   :header-rows: 1

   * - workload
     - rail
     - top (mV)
     - partition (mV)
     - sum
     - against 3%
   * - ``func``
     - VDD
     - 8.52
     - 3.75
     - 12.27 mV, 1.95%
     - within
   * - ``func``
     - VSS
     - 5.92
     - 2.03
     - 7.96 mV, 1.26%
     - within
   * - ``shift``
     - VDD
     - 3.56
     - 0.61
     - 4.17 mV, 0.66%
     - within
   * - ``shift``
     - VSS
     - 1.87
     - 0.62
     - 2.49 mV, 0.39%
     - within

The worst VDD drop is at the record buffer's RAM in the south strip. At the
workload's power, sign-off's ``ir`` check gives the top VDD 1.62% and VSS
1.39% against its 1.9%, and the partition VDD 0.45% and VSS 0.24% against its
0.5%. The views hold the IR maps of
both workloads with their worst instances.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_enable``
     - ``clk``
     - registers clocked by
   * - ``func``
     - 0
     - 0
     - 1.0 GHz
     - ``clk``, and ``reg_clk`` (100 MHz, asynchronous) at the register port
   * - ``capture``
     - 1
     - driven by the tester
     - 400 MHz
     - ``shift_ph0`` at the top and register port, ``shift_ph<q>`` in quadrant ``q``
   * - ``shift``
     - 1
     - 1
     - 400 MHz
     - as in ``capture``

In the test modes the block divides the tester's ``clk`` into four 100 MHz
phases that rise 2.5 ns apart. ``test_mode`` is static during a test and must
be low for at least three ``clk`` edges before each test, which clears the
phase counter. The first rising edge of ``shift_ph0`` follows the third rising
``clk`` edge at which ``test_mode`` is high, and ``shift_ph1`` to
``shift_ph3`` follow on the fourth to sixth edges. ``scan_enable`` must change
within 1 ns after a ``shift_ph0`` edge and then reach all four phases. In
``shift`` it stays high for the whole load and unload.

Resets
------

Both resets are active low, may be asserted asynchronously and are
synchronized inside the block. Each must stay low for its minimum length with
its clock running, because every other register resets synchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_n``
     - 16 cycles of ``clk`` in ``func``, of ``shift_ph0`` in the test modes
     - the core, the partitions and the register file
   * - ``reg_rst_n``
     - 8 cycles of ``reg_clk``
     - the register port's handshake, on both clocks

After ``rst_n`` the partitions clear their macros (the specification, Clear
after reset). The test controller may offer vectors at any time, and they are
taken once ``fv<q>_ready`` rises. A reset of the core drops ``fuse_valid`` even
in the middle of a record. The link marks no start of record, so the fuse
controller must be reset with ``rst_n``, or drop the words of an unfinished
record when ``rst_n`` is asserted. The register master need not be reset with
``rst_n``, because the core reset does not clear the register port's handshake
and an access that it cuts is acknowledged once.

Port budgets
------------

A budget is the time outside the block, from the clock edge at the block's
registers to the pin (inputs) or from the pin to the next edge (outputs). The
minimum is 0 for every port. Every port is driven by a ``BUFx2_ASAP7_75t_R``
and loaded with 5 fF in every mode.

.. list-table::
   :header-rows: 1

   * - ports
     - ``func``
     - ``capture`` and ``shift``
   * - ``fv<q>_*``
     - 450 ps, ``clk``
     - 1 ns, ``shift_ph<q>``
   * - ``fuse_*``
     - 550 ps, ``clk``
     - 1 ns, ``shift_ph0``
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - 5 ns, ``reg_clk``
     - 1 ns, ``shift_ph0``
   * - ``scan_in``
     - 400 ps, ``clk``
     - 1 ns, the chain's phase
   * - ``scan_out``
     - 500 ps, ``clk``
     - 1 ns, the chain's phase
   * - ``rst_n``, ``reg_rst_n``
     - asynchronous
     - 1 ns, ``shift_ph0``
   * - ``scan_enable``
     - held at 0
     - 1 ns after ``shift_ph0`` in ``capture``, held at 1 in ``shift``
   * - ``test_mode``
     - held at 0
     - held at 1

The scan ports are timed in ``func`` too, although the chains do not shift
there, because each chain's last flip-flop drives ``scan_out`` in every mode.
In ``func`` the budgets count from the mean clock arrival at the block's
registers, which comes 590 ps (SS) and 345 ps (FF) after the edge at ``clk``,
and 578 ps and 338 ps after ``reg_clk`` (sign-off ``clocks`` check).

Timing at chip level
--------------------

In ``func`` the chip times the block with its Liberty models at SS, TT and FF.
Their arcs count from the ``clk`` and ``reg_clk`` pins and include the block's
clock insertion delay, which the models give as ``min_clock_tree_path`` and
``max_clock_tree_path``. For a rising edge these are 213 to 687 ps for ``clk``
and 557 to 570 ps for ``reg_clk`` at SS, and 126 to 438 ps and 328 to 334 ps at
FF. The chip's tree must reach ``clk`` early enough that the chip's own
registers on the block's ports see their edge with the block's registers.

The models carry no on-chip-variation derate from inside the block:
``write_timing_model`` leaves the SDC's 5% early and late derates out of the
arcs that it writes. The partition's models show the size of it: at FF the hold
arc of ``fv_bits[37]`` reads 126.7 ps in the model and 139.3 ps in the
partition alone with the derates (R12's partition, which R17 repeats). The block's models are written
the same way, so their arcs lack the derate of the clock and data paths inside
the block, and the chip should time hold at the block's inputs with a margin of
5% of the block's clock insertion delay, or time the block flat from its
netlists and SPEF, as the project's flat timing does.

No models are written for ``capture`` and ``shift``, since their clocks are
made inside the block. The chip times these modes against the budgets of the
block's ``capture`` and ``shift`` SDC instead: every path between a block pin
and the tester side gets 1 ns from the edge of the phase behind the pin, and
the phase edges follow ``clk`` as described above. At 100 MHz per phase this
leaves the chip a wide margin. Where a path is tight, the chip can time the
block flat in these modes from its netlist, SPEF and the SDC of the mode, which
read on their own.

Scan
----

There are 40 chains, each from ``scan_in[k]`` to ``scan_out[k]``. Each scan
flip-flop drives the next from its inverted output, so a chain of odd length
inverts its data.

.. list-table::
   :header-rows: 1

   * - chains
     - flip-flops
     - clock in the test modes
   * - 0 to 2
     - 1,060, 1,059 and 1,059 (the top's core registers)
     - ``shift_ph0``
   * - 3
     - 34 (the register port)
     - ``shift_ph0``
   * - 4 to 7
     - 1 each (the reset register of quadrants 0 to 3)
     - ``shift_ph0`` to ``shift_ph3``
   * - ``8q+8`` to ``8q+15``
     - 593 each (quadrant ``q``)
     - ``shift_ph<q>``

The scan chain description in the views gives each chain's ports and their
positions, its length and parity, its clock and the order of its flip-flops,
traced in the final netlist. The order changes with every layout run.

Open items
----------

These items of R17 to R19 bear on integration.

.. list-table::
   :header-rows: 1

   * - item
     - effect on the chip
   * - The block's and the partition's Liberty models carry no on-chip
       variation derate from inside (see timing at chip level)
     - the chip should keep a hold margin at the block's inputs or time the
       block flat
   * - The block's own flat timing passes hold at FF by 6.9 ps in R19 (2.0 ps
       in R17, +5.3 ps on the fail-vector inputs), because its ECO holds every path through a
       partition pin to 30 ps as read through the partition's models; with
       22 ps (R15) flat timing missed by 0.3 ps
     - the block's hold margin inside is small; a chip that times the block
       flat sees the same figure, and one that uses the models should keep
       the margin above at the block's inputs
   * - The partition's Liberty models carry no ``scan_enable`` arc (they are
       written in ``func``), so a reading of the block through them does not
       time ``scan_enable`` into the partitions. The block's flat timing does:
       capture setup at SS +74.7 ps on that path (R19)
     - none for a chip that times the block through its own models; a chip
       that times the block from its netlists and the partition's models
       should time ``scan_enable`` flat

Views
-----

``make views RUN_NAME=<run>`` writes the hand-off views of the final databases
to ``build/views``, in about 4 minutes on 3 threads. It fails, listing what is
missing, when a view cannot be written, when a source is older than its
level's final database or when no IR maps of both workloads are found.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``MANIFEST``
     - every file with its run, commit and SHA-256, and notes on how it was written
   * - ``maia_bisr/maia_bisr.gds``
     - layout with the four partitions placed
   * - ``maia_bisr/maia_bisr.lef``
     - abstract for the chip
   * - ``maia_bisr/maia_bisr_{slow,typical,fast}.lib``
     - timing models in ``func`` at SS, TT and FF
   * - ``maia_bisr/maia_bisr.v``
     - netlist without supply pins, fillers and taps
   * - ``maia_bisr/maia_bisr_physical.v``
     - netlist with every cell and its supply pins
   * - ``maia_bisr/maia_bisr_{slow,typical,fast}.spef``
     - parasitics
   * - ``maia_bisr/maia_bisr_{func,capture,shift}.sdc``
     - constraints of each mode with the port budgets
   * - ``maia_bisr/maia_bisr_north_pins.txt``
     - north pins from west to east with their positions
   * - ``maia_bisr/maia_bisr_scan_chains.txt``
     - scan chain description
   * - ``maia_quad/``
     - the same for the partition, whose abstract and models are those the top was built with
   * - ``ir/``
     - IR maps of both levels in both workloads (VDD left, VSS right), the IR run's figures and a summary table

Each level's models are written one corner a session, because with several
corners loaded the fast model takes the slow clock-to-output, and the top's
model of a corner reads the partition's model of the same corner. The clock
ports have no driving cell there, because it would be counted into every arc.
The area in the models (51,231 um2 for the top) is not the outline's, which
must be taken from the abstract.

``write_abstract_lef`` gives the M9 straps as supply pins, but of M8 only the
40 nm where each strap meets the west and east edges, together with the ends of
the M1, M2 and M6 rails. The views script replaces each supply pin by the whole
M8 and M9 straps of its net from the database.

The SDC of each mode is written by ``write_sdc`` after reading the mode's SDC
on the final database with its SS parasitics, so every budget and reference
register is resolved and nothing else is sourced.

Two things cannot be delivered as the kit stands. The fakeram macros have no
layout in the kit, so they are empty cells in both GDS files. The kit's
extraction rules have one corner, so the three SPEF files hold the same
parasitics, and the corners differ only in their cell libraries.
