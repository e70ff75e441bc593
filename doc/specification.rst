Maia-BISR specification
=======================

Maia-BISR is the fail-bitmap and spare-allocation engine of an eMRAM self-repair
controller. During test, the eMRAM test controller streams fail vectors from four
eMRAM quadrants into the block. For each quadrant we count write fails per cell
over several trials, keep a retention-fail bitmap, classify every cell, and then
choose spare rows, spare columns and single-bit ECC so that the quadrant works.
The result leaves the block as a repair record, closed by a CRC-16, on the fuse
link.

The block is built in ASAP7 at 1.0 GHz with two hardened levels:

* ``maia_quad``, the fail-bitmap partition. It is hardened once and placed four
  times as ``u_quad0`` to ``u_quad3``, quadrant 0 at the west end.
* ``maia_bisr``, the top level. It holds the summary receivers, the allocator,
  the record buffer and fuse transmitter, the register port, the clock and test
  control, and the four partitions.

The ports, registers and link formats are given in the interface description.
This document explains how the block works and derives its main sizes and
margins.

Sectors, trials and cells
-------------------------

A sector is 256 rows of 128 columns. Rows are numbered 0 to 255 and columns 0
to 127. A row is made of two 64-bit ECC words: word 0 holds columns 0 to 63 and
word 1 holds columns 64 to 127. The position of a column within its word is its
number modulo 64.

The test controller runs a number of trials on a sector. In each trial it sends
fail vectors, each a 128-bit vector with its row address, at most one every two
core cycles. A vector is either a write-trial vector (``fv_kind`` = 0) or a
retention vector (``fv_kind`` = 1). The vector that ends a trial carries
``fv_last``. A trial may send any number of vectors and may send a row more than
once. Each write-trial vector adds one to the 4-bit count of every failing cell,
and the count saturates at 15. Each retention vector sets the retention bit of
every failing cell.

After the number of trials in the sector's settings, the partition classifies the
sector and sends its summary to the top. The next sector then starts.

Cell classes
~~~~~~~~~~~~

With the sector's hard threshold ``thr_hard``, soft threshold ``thr_soft``, the
count ``n`` and the retention bit ``t`` of a cell, the class of the cell is:

* hard, if ``thr_hard`` is not 0 and ``n >= thr_hard``;
* otherwise soft, if ``thr_soft`` is not 0 and ``n >= thr_soft``;
* otherwise marginal, if ``t`` is set;
* otherwise none.

A threshold of 0 disables its class. The policy has two 3-bit masks with bit 0
for hard, bit 1 for soft and bit 2 for marginal. ``fail_classes`` says which
classes count as fails, and ``ecc_classes`` says which of those ECC may take. A
cell is a fail if its class is in ``fail_classes``, and an eligible fail if its
class is also in ``ecc_classes``.

What a repair is
~~~~~~~~~~~~~~~~

A repair of a quadrant is a set of spare rows and a set of spare columns within
the sector's budgets (``spare_rows``, ``spare_cols``). In every word that lies in
a row that is not spared, at most one fail may remain outside the spared
columns, and that fail must be eligible. Such a word is left to ECC. The number
of words left to ECC must not exceed ``ecc_budget``.

For example, with 1 spare row, 1 spare column and an ECC budget of 4, a 2x2
cluster of fails at rows 10 and 11 and columns 3 and 4 is repaired by sparing
one of the two columns and leaving two words (row 10 word 0 and row 11 word 0)
to ECC. The allocator below spares column 4, since its search leaves out the
lowest columns first.

Partition operation
-------------------

Macros
~~~~~~

Each partition has five ``fakeram_256x128`` macros, addressed by row. Count
macro ``m`` (``m`` = 0 to 3) holds the counts of columns ``m``, ``m+4``, up to
``m+124``, so bits ``4j+3`` to ``4j`` of its row hold the count of column
``4j+m``. The fifth macro holds the retention bitmap with bit ``c`` for column
``c``. The fail vector arrives in column order and is unscrambled to the four
count macros inside the partition.

The macros are single-port. They read the addressed row on every enabled cycle
and a write replaces the whole row. The kit's behavioural model ORs a write into
the row, so every simulation uses our own models
(``tb/models/fakeram_256x128.sv`` and the two others).

Clear after reset
~~~~~~~~~~~~~~~~~

The macros power up with unknown contents, and a reset can fall in the middle
of a sector. After every release of its reset the partition therefore writes
zero to all 256 rows of its five macros, one row a cycle, before it opens sector
0. ``fv_ready`` rises at most 300 ``clk`` cycles after ``rst_n`` rises at the
pin.

Accumulation
~~~~~~~~~~~~

The core clock runs at twice the vector rate, so every accepted vector gets a
read slot and a write slot on the macros. In the read slot the partition reads
the row from the four count macros (write-trial vector) or from the retention
macro (retention vector). In the next cycle it writes the row back, with every
failing cell's count incremented and saturated, or with the failing cells'
retention bits set. The path from macro output through increment, saturation and
select to macro input is one cycle, and it is the tightest loop in the block. A
new vector for the same row is read after the write, so no bypass is needed.

``fv_ready`` alternates high and low from the opening of a sector until its last
vector is taken, whether or not vectors are offered. A vector is taken in a cycle
in which ``fv_valid`` and ``fv_ready`` are both high, so the partition takes at
most one vector every two cycles. The partition counts the trials by the vectors
taken with ``fv_last``. After the last vector of the last trial, ``fv_ready``
stays low until the next sector opens.

Classification
~~~~~~~~~~~~~~

The classifier makes two sweeps over the 256 rows.

The first sweep only reads, one row a cycle. For every row it computes the class
of every cell, and for each word the number of fails and whether any of them is
eligible. A word with ``k`` fails needs ``k - 1`` spare columns if it has an
eligible fail, and ``k`` otherwise (0 for no fail). A row whose two words need
more spare columns together than ``spare_cols`` can only be fixed by a spare
row, so it is marked must-repair. Over the rows that are not must-repair, the
classifier keeps two tallies per column, the number of fails that are not
eligible (``hard_tally``) and the number of eligible fails (``ecc_tally``).

At the end of the first sweep, with ``rows_left = spare_rows - must_rows``, a
column is marked must-repair when::

    hard_tally + max(0, ecc_tally - ecc_budget) > rows_left

Without that column, each of its non-eligible fails needs its own spare row, and
each of its eligible fails needs a spare row or a word of ECC, so no repair can
do without it. Both rules mark only lines that every valid repair uses. When
``rows_left`` is negative the rule marks every column, and the quadrant is
unrepairable in any case.

The partition then sends a header with the settings it sampled for the sector,
the must-repair column mask and its counts. The second sweep reads each row
again, summarizes the fails outside the must-repair columns, sends the summary,
and clears the row in the write slot, so it takes two cycles a row. When the
second sweep has cleared row 255, the tallies and the macros are free and the
next sector opens.

Row summary
~~~~~~~~~~~

For each word the summary gives the number of fails outside the must-repair
columns (saturating at 3), and the positions within the word of the lowest two,
each with its eligible bit. It also gives the row's must-repair flag and the
number of hard, soft and marginal cells of the row (counted whatever the
policy). A word whose count has saturated is treated by the allocator as
needing its row spared, so a verdict on such a word is conservative.

Summary link and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sector's transfer is 4 header words and 256 summary words on the 64-bit
summary link. The top raises ``sum_ready`` only when its receiver for that
quadrant is empty, that is when the allocator has written the quadrant's record
section for the previous sector. While ``sum_ready`` is low, the partition holds
its header, and the second sweep waits. The header of sector N+1 therefore can
never overwrite the header that the allocator is still using for sector N.

Top-level operation
-------------------

Summary receivers
~~~~~~~~~~~~~~~~~

Receiver ``q`` keeps the header of quadrant ``q`` in registers and writes its
256 row summaries into summary macro ``q`` (``fakeram_256x64``) at the row's
address. Once the transfer is complete the receiver is full and waits for the
allocator.

Allocation order and records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A record holds one section for each quadrant, all for the same sector. The
allocator works on one quadrant at a time. It takes the full receivers in the
order they became full (the lowest quadrant first where two fill in the same
cycle), but takes each quadrant only once per record. A quadrant that finishes
its next sector early waits, with its summaries held, until the current record
has all four sections. The sections of a record therefore appear in allocation
order, and each names its quadrant.

Allocation of one quadrant
~~~~~~~~~~~~~~~~~~~~~~~~~~

The allocator uses the settings from the quadrant's header. It reads the summary
macro in sweeps of 256 rows, one row a cycle.

1. Must-repair lines. The must-repair rows (flag in the summary) and columns
   (mask in the header) are spared first. With ``rows_left = spare_rows -
   must_rows`` (the count in H0) and ``cols_left = spare_cols - must_cols``, a negative
   ``rows_left`` gives the verdict ``ROWS_OVER`` and then a negative
   ``cols_left`` gives ``COLS_OVER``.
2. Table fill sweep. In every row that is not must-repair, each word with a
   count of 2 adds the columns of both its fails to the candidate table, and
   each word with a count of 1 whose fail is not eligible adds the column of
   that fail. Words with a count of 1 and an eligible fail are charged to ECC,
   and words with a count of 3 need their row whatever columns are chosen, so
   neither adds a line. When more columns qualify than the table holds
   (``CAND_LINES``, 16 by default and 12 to 24 by parameter), the verdict is
   ``TABLE_FULL``. Otherwise the table holds the qualifying columns in
   increasing order, ``t_0`` to ``t_{n-1}``.
3. Bounded search. Rows are not searched. For a given set ``C`` of spare
   columns, the rows that need a spare row follow from the summaries, and so
   do the words left to ECC (see the evaluation below). The search decides the
   table's columns one after another. For line ``i`` it evaluates the set made
   of the columns already chosen and every later table column ``t_{i+1}`` to
   ``t_{n-1}``, without ``t_i``. If that set is feasible, ``t_i`` is left out;
   otherwise it is chosen. Each line takes exactly one sweep of 256 cycles.
4. Final sweep. The chosen set ``C`` is evaluated once more. The verdict is
   ``REPAIRED`` if it is feasible and ``C`` has at most ``cols_left`` columns,
   and ``NO_REPAIR`` otherwise.
5. Record sweep. For a ``REPAIRED`` verdict the allocator sweeps once more to
   pick the spare rows and writes the quadrant's section.

Evaluation of a column set
~~~~~~~~~~~~~~~~~~~~~~~~~~

For a set ``C`` of columns, each word of each row that is not must-repair is
judged from its summary:

* count 0: nothing is left;
* count 1: if its column is in ``C`` nothing is left; otherwise an eligible
  fail leaves the word to ECC, and a non-eligible one needs the row;
* count 2: the fails whose columns are not in ``C`` remain; two remaining need
  the row, one remaining leaves the word to ECC if it is eligible and needs the
  row if not;
* count 3: needs the row.

A row is needed if either of its words needs it. Over the rows that are neither
must-repair nor needed, let ``ecc`` be the number of words left to ECC, ``n2``
the number of rows with two such words and ``n1`` the number with one. With
``need`` needed rows and ``spare = rows_left - need``, the set is feasible when
``spare >= 0`` and::

    ecc - 2 * min(spare, n2) - min(spare - min(spare, n2), n1) <= ecc_budget

that is, when the rows that are left over can bring the ECC words within the
budget. The spare rows of a ``REPAIRED`` record are the must-repair rows, the
needed rows, and as few relief rows as the budget needs. With ``r = ecc -
ecc_budget``, there are none when ``r <= 0``. Otherwise the relief rows are the
first ``k2 = min(n2, spare, ceil(r/2))`` rows with two ECC words in increasing
row order, then the first ``k1 = max(0, r - 2 k2)`` rows with one ECC word. Spare columns are the must-repair columns and
``C``. The words left to ECC in the record are ``ecc - 2 k2 - k1``.

Adding a column to ``C`` never turns a row from not needed into needed, and a
row that is no longer needed frees a spare row that can take back up to two ECC
words. Feasibility therefore never gets worse as columns are added, and the
search ends with a set that is feasible whenever the full table is. The verdict
can still be ``NO_REPAIR`` although a repair exists, in three ways. The search
may need more columns than ``cols_left``, since it leaves out the lowest columns
first. A saturated word hides its third fail. A column whose fails are all alone
in their words never enters the table, so a spare column is never spent to bring
ECC within its budget. ``TABLE_FULL`` is conservative in the same sense. The
reference model holds the engine's verdicts to an exhaustive search on small
cases and lists where they differ.

Search timing
~~~~~~~~~~~~~

A sweep reads one summary a cycle, and its result is known a few cycles after
its last read. So that the decision of line ``i`` does not cost those cycles,
the sweep of line ``i + 1`` starts right after the last read of line ``i`` and
evaluates both outcomes of line ``i`` side by side. When line ``i`` is decided,
the matching result is kept. The final sweep overlaps the last decision in the
same way. The search of a table of ``n`` lines therefore takes ``256 n`` cycles,
256 a line, measured from the first read of line 0 to the first read of the
final sweep. The register ``SEARCH_Q<q>`` gives the figure for the last
allocation of each quadrant.

One allocation takes about ``256 (n + 3) + 40`` cycles: the fill sweep, ``n``
line sweeps, the final and record sweeps, and the section writes. With a full
table of 16 lines that is about 4,900 cycles, or 19,600 for four quadrants.

Record
~~~~~~

The allocator writes each section into the record buffer (``fakeram7_128x64``),
used as a circular buffer of 128 entries of 64 bits: the section header, then
one entry for each spare row in increasing row order, then one for each spare
column in increasing column order. A section has at most 31 entries (15 spare
rows and 15 spare columns), and the allocator starts a section only when 31
entries are free. Sections of other verdicts than ``REPAIRED`` have their header
alone.

The fuse transmitter reads the buffer and sends each entry as two 32-bit words,
bits 31 to 0 first. It sends each entry once it is in the buffer, so
``fuse_valid`` can be low between the sections of a record. After the fourth
section it sends a closing word with the record number and the CRC-16, with
``fuse_last``. The CRC is the frame check sequence of HDLC, on the polynomial
x^16 + x^12 + x^5 + 1, as described in *HDLC Protocol IP Core Design and
Implementation* (Yan, Zhang and Xi), section on the transmit module. It is
computed over every word of the record before the closing word, each word taken
as four bytes from bits 7 to 0 up, each byte least significant bit first, with
the register preset to 0xFFFF and the result complemented. The check value of
the ASCII bytes "123456789" is 0x906E.

A stalled fuse link stops the transmitter, a full record buffer stops the
allocator, a receiver that is still full holds its partition's summaries, and a
partition that is classifying or waiting holds ``fv_ready`` low. Nothing is
dropped.

Settings
~~~~~~~~

Software writes the settings into shadow registers through the register port
and then writes ``COMMIT``. The committed set is applied from the first sector
number that no quadrant has opened, for every quadrant alike, and quadrants that
are still on earlier sectors keep the set they had. A partition samples its
settings when it opens a sector and returns them in the header, and the
allocator uses the header's values. A sector therefore never mixes settings, and
a write without a commit changes nothing.

To find that sector number without a race, the top raises ``cfg_hold`` to all
four partitions, waits until any sector opened before the hold is visible in
``stat_sector``, takes one more than the highest open sector number as the
apply-from sector, updates the per-quadrant settings buses, and releases the
hold. While ``cfg_hold`` is high a partition does not open a new sector. A
commit holds the partitions for at most 16 cycles. A second commit while the
first is still pending is refused and flagged in ``ERROR``.

Throughput
~~~~~~~~~~

Each partition takes a vector every two cycles while it accumulates. The vector
rate falls when a partition has finished the first sweep of sector N+1 before
the allocator has written its section of sector N, because the header of sector
N+1 then waits. With ``T`` trials of 256 vectors, a partition needs about ``512
T + 900`` cycles a sector, and four allocations with full tables take about
19,600. With full tables in all four quadrants the rate therefore falls at any
trial count up to the 16 that the settings allow, and it is kept when the
tables are small (four empty tables take about 3,300 cycles). The workload run prints both the interval while accumulating and the
interval over whole sectors with the stalls included.

Clocks and modes
----------------

The block has two clock inputs, ``clk`` (1.0 GHz in ``func``) and ``reg_clk``
(100 MHz, asynchronous to ``clk``).

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - top registers
     - partition ``q`` registers
     - register port
     - ``scan_enable``
   * - ``func``
     - 1.0 ns
     - ``clk``
     - ``clk``
     - ``reg_clk``, 10 ns
     - 0
   * - ``capture``
     - 2.5 ns
     - ``shift_ph0``
     - ``shift_ph<q>``
     - ``shift_ph0``
     - free
   * - ``shift``
     - 2.5 ns
     - ``shift_ph0``
     - ``shift_ph<q>``
     - ``shift_ph0``
     - 1

``test_mode`` is static and selects the test clocks. In the test modes the tester
drives ``clk`` at 400 MHz, and a two-bit Johnson counter at the top divides it
into four 100 MHz phases. ``shift_ph0`` is the counter's first bit and
``shift_ph1`` its second, and ``shift_ph2`` and ``shift_ph3`` are their
inverses, so the phases rise 2.5 ns apart. The top, the register port and
quadrant 0 run on ``shift_ph0`` and quadrant ``q`` on ``shift_ph<q>``, so no two
quadrants shift on the same edge. Six clock multiplexers select ``clk`` or the
phase: one for the top's registers, one for the register port and one for each
partition.

While ``test_mode`` is low the counter is held at zero. ``test_mode`` is
synchronized into ``clk`` by two flip-flops, so the first rising edge of
``shift_ph0`` follows the third rising edge of ``clk`` at which ``test_mode`` is
high, and ``shift_ph1`` to ``shift_ph3`` follow on the fourth to sixth edges.
The tester therefore knows which ``clk`` edge starts each phase. The counter and
its synchronizer run on ``clk`` and are left out of the scan chains.

At the partition level the clock is ``clk`` in every mode, 1.0 ns in ``func``
and 10 ns in ``capture`` and ``shift``.

Uncertainty is 30 ps for setup on the core clock, 300 ps for setup on the shift
clocks and the register port, and 8 ps for hold everywhere. Setup is signed off
at SS (0.63 V, 100 C) and hold at FF, both with 5% OCV. The macros have typical
timing views only and carry a 10% derate.

Resets
------

``rst_n`` resets the core domain, that is every register on ``clk`` at the top
and in the partitions, the register file and settings included. ``reg_rst_n``
resets the register port's handshake on both sides. Both are active low and
synchronized by two flip-flops in each domain they reach. All other registers
reset synchronously. The top passes a registered reset to each partition.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 16 cycles of the core clock (``clk`` in ``func``, ``shift_ph0`` in the
       test modes)
     - partitions (then the macro clear), receivers, allocator, record buffer
       pointers, fuse transmitter, register file and settings, record number
   * - ``reg_rst_n``
     - 8 cycles of ``reg_clk``
     - the register port's handshake: ``reg_ack``, ``reg_rdata``, the
       forwarded request and its synchronizer, and the core's acknowledge

The minimum covers the synchronizer, the registered reset to the partitions and
the partitions' own input register, with margin. A reset of the core alone drops
every sector in progress and any record not yet sent. The fuse link drops
``fuse_valid`` while in reset, even in the middle of a record, and the next
record after the reset starts with record number 0.

The core reset does not clear the register port's handshake, which is reset by
``reg_rst_n`` alone. A register access cut by ``rst_n`` is carried out either
before the reset or after it, on the reset register file, and acknowledged once
(the interface description, Register port). The port therefore needs no more
than the 16 cycles. A reset of the register port alone leaves the rest of the
core running. An access that the core has carried out stands, and one that it
has not is dropped.

No port accepts a transfer while the logic behind it is in reset: ``fv_ready``
and ``sum_ready`` are low, no register access is carried out, and ``fuse_valid``
and ``sum_valid`` are low. ``fuse_valid`` is low from the fourth rising ``clk``
edge after ``rst_n`` falls, and ``fv<q>_ready`` from the sixth. A vector taken
before then is dropped with its sector.

Scan and clock gating
---------------------

Every register but the synchronizers and the phase generator is on a scan chain.
There are eight chains in each partition and eight at the top,
``scan_in[39:0]`` and ``scan_out[39:0]``: bits 7 to 0 for the top, then bits
``8q+15`` to ``8q+8`` for quadrant ``q``. Chains stay within one level and one
clock, and none ends on a synchronizer's first stage. The chains are stitched
by location after placement. In a partition all eight are on ``clk``, with 593
flip-flops each. At the top, chains 0 to 2 hold the registers on the core clock,
chain 3 those on the register port's clock, and chains 4 to 7 the reset
register of quadrants 0 to 3, one flip-flop each, since each is on its own
partition's clock. The synchronizers and the phase generator are on no chain.
ASAP7's scan flip-flops have only an inverted output and no asynchronous reset,
which is why every reset is synchronous. A chain therefore inverts at every
stage, and ``scan_chains.txt`` in each level's build folder gives each chain's
parity. The scan ports stand in the RTL with their outputs tied low, and the
stitch stage connects them.

Large register banks that load only in some states (the column tallies, the
summary header registers, the settings) are clocked through ASAP7 ICG cells
behind the ``maia_clock_gate`` wrapper, with their test enable on
``scan_enable``. ``scan_enable`` and ``test_mode`` go from the pins to the scan
flip-flops and clock gates without a register.

Floorplan
---------

The block is a rectangle of about 2.4:1. The four partitions line the north edge,
quadrant 0 at the west, with channels of at most 10 um between them. A strip
along the south edge holds the top's logic and macros.

A partition has its five 84 um tall macros in one tier along its south side, in
two facing pairs with the retention macro beside them. Each pair shares a logic
channel of about 9 um, where its count slices sit against the macro pins, and
the retention macro faces a channel of its own, which gives 5 x 16.72 + 3 x 9 =
110.6 um of width. The tier above holds the ingress registers along the north
edge, the unscrambling of the fail bus, the classifier and the tallies. The
summary link leaves from the south edge over the macros on M5 and M6 (the macros
block M1 to M4). Partitions route on M2 to M6 with their supply pins on M6.

The strip holds each summary macro under its own partition, next to that
partition's summary pins, and the allocator, the record buffer and the fuse
transmitter in the middle near the fuse pins. The register port sits at the
south-west near its pins, and the clock and test control near ``clk``. The top
routes on M2 to M7 and runs M7, M8 and M9 power straps over everything. VDD and
VSS bumps each lie on a 50 um grid over the block, the two rails offset by 25 um
in x and y, and feed the M9 straps under each bump.

The macros sit unrotated or mirrored about the vertical axis, never turned,
since all their pins are on one vertical edge.

First shapes
~~~~~~~~~~~~

The partition's macros take 5 x 16.72 x 84.0 = 7,022 um2. With about 2,900 um2
of cells at 52% the core is about 19,100 um2, so a 2:3 partition is about 113 x
169 um. The strip must be about 55 um tall for the 42 um summary macros and their
halos, so the block is about 228 um tall and, at 2.4:1, about 548 um wide, or
125,000 um2. The four partitions and three 10 um channels take 482 um of that
width and leave about 30 um at each end. These shapes are set again from the
first synthesis.

The first synthesis gave the partition about 3,800 um2 of cells, more than the
2,900 estimated, so its core is 117.9 x 177.1 um (2:3 at 52%), and the block's
core is 565.9 x 233.3 um (2.43:1) with 30 um at each end of the row of
partitions.

North pin order
~~~~~~~~~~~~~~~

All four fail-vector ports enter the north edge in the eMRAM test controller's
frozen pin order, which we write once in ``flow/pins/north_order.txt``. Each
quadrant's group lies over its partition, quadrant 0 at the west. Within a
group the control and row pins come first from the west (``fv<q>_valid``,
``fv<q>_ready``, ``fv<q>_kind``, ``fv<q>_last``, ``fv<q>_row[0]`` to
``fv<q>_row[7]``), then ``fv<q>_bits[0]`` to ``fv<q>_bits[127]`` in column
order. The partition's north edge has the same order for its ``fv_*`` pins.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - cells
     - partition 25,000 (x4), top 15,000, 115,000 in all, as estimates
   * - count loop
     - 1000 ps less 30 ps uncertainty, 240 ps macro access (218 ps with the 10%
       derate) and 55 ps macro setup leaves 675 ps for increment, saturation,
       select and wire (the macro's timing view gives 50 ps of setup, so 5 ps
       more)
   * - fail-vector input
     - 450 ps outside, so 520 ps to the first register after uncertainty
   * - fuse output
     - 550 ps outside, so 420 ps from the last register
   * - register port
     - 5 ns outside on ``reg_clk``, and a two-flip-flop synchronizer each way
   * - ``scan_enable`` in ``capture``
     - 2.5 ns between phases, less 1 ns outside and 0.3 ns uncertainty, leaves
       1.2 ns for its tree
   * - partition links
     - registered on both sides, nearly a full cycle for about 150 um of wire
   * - skew between levels
     - the top's tree is delayed to the partitions' insertion delay from their
       timing views
   * - static IR
     - 3% at 1.25 times peak power is 2.4% at workload power, shared as 1.9%
       for the top and 0.5% for the partition, since the drops of the two levels
       add
   * - hold buffers
     - under 8% of cell area per level. Each fakeram input needs 50 ps of hold at
       every corner (690 inputs a partition, 369 at the top), so hold repair may
       use the HB delay cells and the macros are clocked no later than the
       registers that drive them
   * - SLVT
     - at most 32% of cells per level
   * - power
     - 20 active count macros at 4 mW and 5 smaller at 2 mW give 90 mW, plus
       about 50 mW of logic, as an estimate

The fail-vector budget counts from the port through the input register's setup:
1000 - 450 - 30 = 520 ps. The fuse budget counts from the last register's clock
to the port: 1000 - 550 - 30 = 420 ps.

Verification
------------

A Python reference model of the whole engine (``model/``) computes the classes,
tallies, headers, summaries, allocations and records of a case, and an
exhaustive repair search for small budgets. Its unit tests hold the engine's
verdicts to the exhaustive search on the review cases, and the engine's repairs
to the definition of a repair on random cases.

The self-checking testbench of ``maia_bisr`` drives the four fail-vector ports,
the register port and the fuse link, and checks every record word and register
read against the model's expected files in ``tests/cases/``. Its workload run
keeps all four quadrants accumulating a sector at one vector every two cycles
with 50% fail density while the allocator searches a previous sector that fills
the candidate table. It prints ``FIGURE vector_interval_cycles``, the interval
over whole sectors, ``FIGURE search_cycles_per_line``, and the window in which
both happen, which gives the activity for power.
