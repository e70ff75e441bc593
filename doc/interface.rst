Maia-BISR interface
===================

This is what is seen at the ports and registers of ``maia_bisr`` and of its
partition ``maia_quad``. Operation is explained in the specification.

Top-level ports
---------------

``<q>`` is the quadrant, 0 to 3. Times in ``func`` are outside the block, as
budgets against the clock named. In ``capture`` and ``shift`` every port is
given 1 ns outside, against the phase of the registers behind it.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - timing in ``func``
     - meaning
   * - ``clk``
     - in
     - 1
     - south
     -
     - core clock, 1.0 GHz; 400 MHz from the tester in the test modes
   * - ``rst_n``
     - in
     - 1
     - south
     - asynchronous
     - core reset, active low, at least 16 core clock cycles
   * - ``fv<q>_valid``
     - in
     - 1
     - north
     - 450 ps, ``clk``
     - a fail vector is offered
   * - ``fv<q>_ready``
     - out
     - 1
     - north
     - 450 ps, ``clk``
     - the partition takes the vector in this cycle if it is valid
   * - ``fv<q>_kind``
     - in
     - 1
     - north
     - 450 ps, ``clk``
     - 0 for a write-trial vector, 1 for a retention vector
   * - ``fv<q>_last``
     - in
     - 1
     - north
     - 450 ps, ``clk``
     - the vector ends a trial
   * - ``fv<q>_row``
     - in
     - 8
     - north
     - 450 ps, ``clk``
     - row address
   * - ``fv<q>_bits``
     - in
     - 128
     - north
     - 450 ps, ``clk``
     - bit ``c`` is set when column ``c`` failed
   * - ``fuse_valid``
     - out
     - 1
     - south
     - 550 ps, ``clk``
     - a record word is offered
   * - ``fuse_ready``
     - in
     - 1
     - south
     - 550 ps, ``clk``
     - the fuse controller takes the word in this cycle if it is valid
   * - ``fuse_last``
     - out
     - 1
     - south
     - 550 ps, ``clk``
     - the word is a record's closing word
   * - ``fuse_data``
     - out
     - 32
     - south
     - 550 ps, ``clk``
     - record word
   * - ``reg_clk``
     - in
     - 1
     - south
     -
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - south
     - asynchronous
     - register port reset, active low, at least 8 ``reg_clk`` cycles
   * - ``reg_req``
     - in
     - 1
     - south
     - 5 ns, ``reg_clk``
     - access request
   * - ``reg_ack``
     - out
     - 1
     - south
     - 5 ns, ``reg_clk``
     - access acknowledge
   * - ``reg_write``
     - in
     - 1
     - south
     - 5 ns, ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - south
     - 5 ns, ``reg_clk``
     - register index
   * - ``reg_wdata``
     - in
     - 32
     - south
     - 5 ns, ``reg_clk``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - south
     - 5 ns, ``reg_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``test_mode``
     - in
     - 1
     - south
     - static
     - selects the test clocks
   * - ``scan_enable``
     - in
     - 1
     - south
     - static in ``func``; within 1 ns after a ``shift_ph0`` edge in the test
       modes
     - scan shift
   * - ``scan_in``
     - in
     - 40
     - south
     - test modes only
     - chain inputs: bits 7 to 0 the top, bits ``8q+15`` to ``8q+8`` quadrant
       ``q``
   * - ``scan_out``
     - out
     - 40
     - south
     - test modes only
     - chain outputs, numbered as ``scan_in``; tied low in the RTL, and in
       the stitched netlists the last flip-flop of each chain in every mode

Partition ports
---------------

Every functional port of ``maia_quad`` is registered inside the partition, and
its other end is registered at the top. The clock, test and scan ports are not
registered. The ``fv_*`` ports lie on the north edge in the order of the
top's group, and all others on the south edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - the partition's clock from the top's multiplexer
   * - ``rst_n``
     - in
     - 1
     - registered reset from the top, active low, synchronous to ``clk``
   * - ``fv_valid``, ``fv_ready``, ``fv_kind``, ``fv_last``, ``fv_row[7:0]``, ``fv_bits[127:0]``
     - as top
     -
     - the quadrant's fail-vector port, wired straight from the top's ports
   * - ``sum_valid``
     - out
     - 1
     - a summary link word is offered
   * - ``sum_ready``
     - in
     - 1
     - the top takes the word in this cycle if it is valid
   * - ``sum_data``
     - out
     - 64
     - header or row summary word
   * - ``cfg_hold``
     - in
     - 1
     - do not open a new sector
   * - ``cfg_trials``
     - in
     - 4
     - trials per sector, 0 meaning 16
   * - ``cfg_thr_hard``, ``cfg_thr_soft``
     - in
     - 4 each
     - class thresholds, 0 disabling the class
   * - ``cfg_fail_classes``, ``cfg_ecc_classes``
     - in
     - 3 each
     - policy masks, bit 0 hard, bit 1 soft, bit 2 marginal
   * - ``cfg_spare_rows``, ``cfg_spare_cols``
     - in
     - 4 each
     - spare budgets, 0 to 15
   * - ``cfg_ecc_budget``
     - in
     - 9
     - words that ECC may take, 0 to 511
   * - ``stat_sector``
     - out
     - 16
     - number of the open sector; 0xFFFF before sector 0 opens
   * - ``stat_state``
     - out
     - 2
     - 0 clearing, 1 accumulating, 2 classifying, 3 sending
   * - ``test_mode``, ``scan_enable``
     - in
     - 1 each
     - from the top's pins
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - chains of the partition

Handshakes
----------

All three links are valid/ready links. A word is transferred in a cycle in which
valid and ready are both high at the port. Once valid is high, the sender holds
valid and the data unchanged until the word is transferred, except in reset. The
receiver may raise and drop ready in any cycle. Ready may depend on nothing but
the receiver's registers.

Both ends of the summary link register what they receive, so the partition
learns only one cycle later that a word was taken. The top therefore never holds
``sum_ready`` high in two consecutive cycles, and the link carries at most one
word every two cycles, which is the rate of the second sweep.

``fv<q>_*`` is the exception on the sending side. The test controller may
change or withdraw a vector that has not been taken, since the partition reads
the port only in cycles in which ``fv<q>_ready`` is high.

Register port
~~~~~~~~~~~~~

The register port is a four-phase request/acknowledge port on ``reg_clk``:

1. The master sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four until ``reg_ack`` is high.
2. The block carries out the access in the core domain and raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid from the same ``reg_clk`` edge as
   ``reg_ack`` and stays valid while ``reg_ack`` is high. For a write,
   ``reg_rdata`` is 0.
3. The master drops ``reg_req``, and the block drops ``reg_ack``.
4. The master may raise ``reg_req`` again once ``reg_ack`` is low.

The master holds ``reg_req`` low while ``reg_rst_n`` is low.

The port takes a copy of ``reg_write``, ``reg_addr`` and ``reg_wdata`` on the
``reg_clk`` edge that starts the access and forwards the request into the core
clock through two flip-flops. The core carries out the access on that copy and
its acknowledge comes back through two more. The read data is taken with the
acknowledge and held until ``reg_req`` falls. Counted in rising edges of
``reg_clk``, for ``reg_clk`` up to 100 MHz:

.. list-table::
   :header-rows: 1

   * - step
     - ``reg_clk`` edges
   * - the access starts
     - the first edge that sees ``reg_req`` high while ``reg_ack`` is low, and
       not before the third edge after the one that raised the previous
       ``reg_ack``
   * - ``reg_ack`` rises
     - the third edge after the start, so the fourth after the edge on which a
       master synchronous to ``reg_clk`` raises ``reg_req``
   * - ``reg_ack`` falls
     - the first edge that sees ``reg_req`` low
   * - first access after ``rst_n``
     - ``reg_ack`` rises on the third or fourth edge after ``rst_n`` rises at
       the pin, and not before the third edge after the start
   * - first access after ``reg_rst_n``
     - the access starts on the fifth or sixth edge after ``reg_rst_n`` rises
       at the pin, so ``reg_ack`` rises on the eighth or ninth

``rst_n`` does not clear the port's handshake. An access that the core has
carried out when its reset arrives is acknowledged as usual with the value read
before the reset, at the latest on the fourth edge after ``rst_n`` falls. A
write carried out before the reset is then cleared by it. An access that the
core has not carried out waits, and during a longer reset ``reg_ack`` stays low.
Once the reset ends, the access is carried out on the reset register file. Which
of the two an access gets depends on where ``rst_n`` falls:

.. list-table::
   :header-rows: 1

   * - ``rst_n`` falls
     - the access is carried out
   * - before the edge that starts the access
     - after the reset
   * - 0 to 3 ns after that edge
     - before or after the reset
   * - later than 3 ns after that edge
     - before the reset

Either way the request gets exactly one ``reg_ack``, on the bus values it was
started with, and a read returns the whole value of one access. ``reg_ack``
never falls while ``reg_req`` is high.

Registers
---------

``reg_addr`` is a register index. Every register is 32 bits. Bits not listed
read 0 and are ignored on write. Reset values apply after ``rst_n``.

.. list-table::
   :header-rows: 1

   * - index
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4D42_4952
     - block identifier
   * - 0x01
     - ``TRIALS``
     - RW, shadow
     - 0x0000_0001
     - [3:0] trials per sector, 0 meaning 16
   * - 0x02
     - ``THRESH``
     - RW, shadow
     - 0x0000_0102
     - [3:0] hard threshold, [11:8] soft threshold
   * - 0x03
     - ``POLICY``
     - RW, shadow
     - 0x0000_0607
     - [2:0] fail classes, [10:8] classes that ECC may take
   * - 0x04
     - ``SPARES``
     - RW, shadow
     - 0x0020_0204
     - [3:0] spare rows, [11:8] spare columns, [24:16] ECC budget
   * - 0x05
     - ``COMMIT``
     - W, R
     - 0
     - write with [0] set commits the shadow set. Read: [0] a commit is
       pending, [31:16] apply-from sector
   * - 0x06
     - ``STATUS``
     - RO
     - 0
     - [3:0] receiver ``q`` is full, [7:4] quadrant ``q``'s section of the
       current record is written, [8] allocator busy, [9] fuse transmitter has
       words to send, [10] commit pending, [31:16] records whose closing word
       has been taken on the fuse link since reset. [7:4] clears when a record
       has all four sections, and [9] can be 0 between the sections of a
       record
   * - 0x07
     - ``ERROR``
     - RW1C
     - 0
     - [0] a commit was refused, [1] an unmapped index was accessed
   * - 0x08 + ``q``
     - ``VERDICT_Q<q>``
     - RO
     - 0
     - last allocation of quadrant ``q``: [2:0] verdict, [7:3] table lines or
       for ``TABLE_FULL`` the qualifying columns (as the section header's
       [38:34]), [11:8] spare rows used, [15:12] spare columns used, [31:16]
       sector
   * - 0x0C + ``q``
     - ``SEARCH_Q<q>``
     - RO
     - 0
     - last allocation of quadrant ``q``: [15:0] search cycles, [25:16] words
       left to ECC, [31] an allocation of ``q`` has finished since reset

The search cycles are ``256 n`` for a searched table of ``n`` lines, and 0 for
an empty table and for ``ROWS_OVER``, ``COLS_OVER`` and ``TABLE_FULL``.

Reads of ``TRIALS`` to ``SPARES`` return the shadow values. The active set is
not readable. After ``rst_n`` the active set holds the reset values of
``TRIALS`` to ``SPARES``. ``COMMIT[31:16]`` gives the first sector of the last
accepted commit. A write to a read-only register is ignored. An access to an
unmapped index reads 0, is ignored on write, and sets ``ERROR[1]``.

A commit is pending from the write to ``COMMIT`` until every quadrant has opened
the apply-from sector. While a commit is pending, another write to ``COMMIT``
with [0] set is refused and sets ``ERROR[0]``. Writes to the shadow registers
are accepted at any time.

Summary link
------------

A sector's transfer is four header words followed by 256 row summaries, in row
order.

Header
~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - H0
     - [15:0]
     - sector number
   * - H0
     - [19:16], [23:20], [27:24]
     - trials, hard threshold, soft threshold
   * - H0
     - [30:28], [33:31]
     - fail classes, ECC classes
   * - H0
     - [37:34], [41:38], [50:42]
     - spare rows, spare columns, ECC budget
   * - H0
     - [59:51]
     - must-repair rows, 0 to 256
   * - H0
     - [63:60]
     - 0xA
   * - H1
     - [63:0]
     - must-repair mask of columns 63 to 0
   * - H2
     - [63:0]
     - must-repair mask of columns 127 to 64
   * - H3
     - [15:0], [31:16], [47:32]
     - hard, soft and marginal cells in the sector
   * - H3
     - [55:48]
     - must-repair columns, 0 to 128

H0 holds the trials value as programmed (0 meaning 16). The class totals of H3
count all 256 rows, must-repair rows included, whatever the policy.

Row summary
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [0]
     - the row is must-repair
   * - [16:1]
     - word 0 (columns 0 to 63)
   * - [32:17]
     - word 1 (columns 64 to 127)
   * - [40:33], [48:41], [56:49]
     - hard, soft and marginal cells in the row, 0 to 128
   * - [63:57]
     - 0

Each word field, from its low bit: [1:0] fails outside the must-repair columns,
saturating at 3; [7:2] position of the lowest of them in the word; [8] it is
eligible; [14:9] position of the second lowest; [15] it is eligible. Positions
and eligible bits of fails that are not there are 0. The fields are computed the
same way in must-repair rows.

Record
------

Entries are 64 bits and are sent as two words on ``fuse_data``, bits 31 to 0
first. A record is four sections, one for each quadrant in allocation order,
and then the closing word.

Section header
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:60]
     - 0x1
   * - [59:58]
     - quadrant
   * - [57:42]
     - sector number
   * - [41:39]
     - verdict (table below)
   * - [38:34]
     - table lines; for ``TABLE_FULL`` the qualifying columns, saturating at 31
   * - [33:30], [29:26]
     - spare rows and spare columns used
   * - [25:16]
     - words left to ECC
   * - [15:0]
     - fails in the sector (cells in the fail classes)

For any verdict but ``REPAIRED``, the rows, columns and ECC words used are 0,
and the section has no other entries. For ``ROWS_OVER`` and ``COLS_OVER`` the
table lines are 0.

.. list-table::
   :header-rows: 1

   * - code
     - verdict
     - meaning
   * - 0
     - ``REPAIRED``
     - the section lists a valid repair (none needed is a repair with no lines)
   * - 1
     - ``ROWS_OVER``
     - more must-repair rows than spare rows
   * - 2
     - ``COLS_OVER``
     - more must-repair columns than spare columns
   * - 3
     - ``TABLE_FULL``
     - more candidate columns than ``CAND_LINES``
   * - 4
     - ``NO_REPAIR``
     - the search found no repair within the budgets

Spare entries
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - entry
     - bits
     - field
   * - spare row
     - [63:60], [59:58], [57], [7:0]
     - 0x2, quadrant, must-repair, row
   * - spare column
     - [63:60], [59:58], [57], [6:0]
     - 0x3, quadrant, must-repair, column

All other bits are 0. Rows come first in increasing order, then columns in
increasing order. The must-repair bit is set for the rows flagged in their
summaries and the columns of the header's mask, and is 0 for needed rows, relief
rows and searched columns.

Closing word
~~~~~~~~~~~~

[31:16] is the record number, counted from 0 after ``rst_n``, and [15:0] is the
CRC-16 of the record's other words as the specification defines it.
``fuse_last`` is high with this word only.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - register write during a sector
     - only the shadow set changes; nothing reaches a partition until a commit
   * - commit during a sector
     - applied from one more than the highest open sector number, and the open
       sectors keep their settings. A sector is open from the first cycle in
       which ``fv<q>_ready`` is high for it. A commit that meets an opening may
       apply from that sector or from the next, and ``COMMIT[31:16]`` gives
       which
   * - commit while one is pending
     - refused, ``ERROR[0]`` set
   * - commit while ``cfg_hold`` is raised for it
     - the commit in progress counts as pending, so the second is refused
   * - partition opening a sector while ``cfg_hold`` is high
     - the opening waits until ``cfg_hold`` is low, at most 16 cycles
   * - vector offered while ``fv<q>_ready`` is low
     - not taken; it may be changed or withdrawn
   * - vector offered in the cycle ``fv<q>_ready`` is high
     - taken, whatever it was in earlier cycles
   * - the next sector's header while the allocator still has that quadrant's
       previous sector
     - ``sum_ready`` stays low; the partition holds the header and its second
       sweep waits
   * - a quadrant finishes its next sector before the current record is closed
     - its receiver fills and waits; it is allocated in the next record
   * - ``fuse_ready`` low
     - the transmitter holds the word; the allocator stops when 31 entries are
       not free in the record buffer
   * - order of two quadrants that fill their receivers in the same cycle
     - the lower quadrant is allocated first
   * - register read of ``STATUS``, ``VERDICT_Q<q>`` or ``SEARCH_Q<q>`` while
       they change
     - the value before or after the change; the order is free
   * - ``rst_n`` during a vector, a summary transfer or a record word
     - the transfer is dropped; every valid and ready output goes low in reset
   * - ``rst_n`` during a register access
     - carried out before or after the reset and acknowledged once (Register
       port)
   * - ``reg_rst_n`` during a register access
     - ``reg_ack`` falls on the first edge, which sees ``reg_req`` low. An
       access that the core has carried out stands, and one that it has not is
       dropped
   * - ``rst_n`` and ``reg_rst_n`` together
     - both sides start from reset; a request that is high once both resets
       have ended is carried out as a new one
   * - first cycle after ``rst_n`` ends
     - ``fv<q>_ready`` is low until the macro clear has finished (the
       specification, Clear after reset); a register request is taken;
       ``fuse_valid`` is low
   * - first cycle after ``reg_rst_n`` ends
     - a request waits for the port to see the core idle (Register port)
