Design review
=============

The plan was checked against the requirements by working concrete cases
through it. Each finding below is a failing case
that was shown, with its severity, the fix now in the specification, and the
test or run that covers it. A second pass over the plan added findings 15 to 20.
The change of the candidate table that followed from finding 18 changes the
architecture, so its own weak cases are entered as finding 21, each with the
model test that counts them.

The last column says where each finding stands, with the run that showed it
(records in ``runs/``). "open" means that the test or run does not exist yet or
has not passed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 18 7

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - 1
     - The count and retention macros were cleared only by the classifier. A
       gate-level run starts from all ones, so the first sector reads 15 in every
       count, and a reset at trial 3 of 8 leaves counts that the next sector
       adds to.
     - high
     - After every reset release the partition writes zero to all 256 rows of
       its five macros, one row a cycle, before ``fv_ready`` rises.
     - bench run ``reset_core`` (reset in mid-sector, then the whole case
       against the model); gatesim from all ones
     - bench passes (R03); gatesim from all ones and three random starts
       passes on the routed partition (R09)
   * - 2
     - The kit's fakeram model ORs each write into the row, so three fails give a
       count of 7 and the row clear leaves it. ``fakeram7_128x64`` has only an
       empty stub.
     - high
     - Own behavioural models of the three macros, in which a write replaces the
       row, used by every simulation and named as the macros' models in
       sign-off.
     - bench runs ``review_a`` and ``settings`` (counts above 1, and one fail
       map repeated over sectors, which fails if a clear is lost)
     - pass (R03)
   * - 3
     - Must-repair and table filling ignored ECC. Three columns with five single
       fails each were marked must-repair and judged unrepairable although 15 ECC
       words fix them, and 40 scattered single fails gave 80 lines.
     - high
     - A fail alone in its word is charged to ECC first, only lines that cross a
       word with two or more fails (or a lone fail that ECC may not take) enter
       the table, and a full table has a verdict of its own. Must-repair rules
       mark only lines that every valid repair uses.
     - model tests of scattered singles, the 2x2 cluster and the full table;
       bench runs ``review_a`` and ``review_b``
     - pass (model tests, R03)
   * - 4
     - A row summary names only two fails per word, so the top could not correct
       the column tallies once a row was taken. One bad row made all 128 columns
       look failing, and four bad columns in one word left every row with a fail
       the allocator could not place.
     - high
     - The partition classifies in two sweeps. The first finds the must-repair
       rows and, from full tallies, the must-repair columns. The second
       summarizes only the fails outside those columns.
     - model tests of a bad row and of four bad columns in one word; bench run
       ``review_a`` with the record and CRC against the model
     - pass (model tests, R03)
   * - 5
     - The top held each partition's tallies until the allocator reached its
       quadrant, so partition 3 took nothing for about 13,000 cycles after a
       sector.
     - high
     - The partition sends its header and summaries as soon as its receiver is
       free, and only the second sweep waits.
     - bench run ``workload``, interval over whole sectors with stalls
     - pass, 20.3 cycles a vector over whole sectors (R03)
   * - 6
     - At 50% fail density every column is must-repair and the verdict comes at
       once, so the peak workload never had the allocator searching.
     - medium
     - The workload searches a sector that fills the candidate table while the
       four partitions accumulate the next one at 50%.
     - bench run ``workload``, ``FIGURE overlap_cycles`` non-zero, power window
       limited to it
     - pass, 1,459 cycles (R03)
   * - 7
     - Settings sampled once at the top mixed sectors. A new ECC budget written
       during sector N reached quadrants 1 to 3 of sector N.
     - medium
     - Each partition samples the settings when it opens a sector and returns
       them in its header, and the allocator uses those.
     - bench run ``settings``
     - pass (R03)
   * - 8
     - A summary did not say which fails ECC may take. With hard fails kept from
       ECC, rows 10 and 20 each with one hard and one soft fail could get a
       wrong repair.
     - medium
     - Fail positions are given within the word, each with a bit that says
       whether ECC may take it.
     - model test of mixed classes; bench run ``review_b`` with the policy
       written through the register port
     - pass (model tests, R03)
   * - 9
     - A word count saturated at 3 hides the third fail. Assuming the best lets
       a word with two fails escape.
     - medium
     - A saturated word needs its row spared, and such verdicts are
       conservative.
     - model test of rows 60 and 61 with three fails in word 0; bench run
       ``review_a``
     - pass (model tests, R03)
   * - 10
     - ``scan_enable`` reaches all four phases, 2.5 ns apart. With 2.5 ns of
       input delay it missed setup at the next phase by about 0.5 ns in
       capture, and a register for it would itself be shifted.
     - high
     - ``scan_enable`` changes within 1 ns after a ``shift_ph0`` edge and goes
       from the pin to the scan flip-flops and clock gates without a register.
     - capture timing at SS and FF on every scan-enable and clock-gate enable
       pin; scan shift simulation from shift into one capture
     - partition: sign-off slack passes in capture at SS and FF, and the
       routed netlist shifts and captures as the stitched one does (R09); top:
       scan simulation passes, capture hold open in ``reg_clk``'s branch (R09)
   * - 11
     - In the test modes the functional ports were timed on ``clk`` and
       ``reg_clk``, while their registers run on the phases, which made the
       register port an unbounded crossing.
     - medium
     - In the test modes ``fv<q>`` is timed on ``shift_ph<q>``, and the fuse and
       register ports on ``shift_ph0``, each with that phase's mean arrival.
     - sign-off timing and crossings in ``capture`` and ``shift`` at SS and FF;
       ``signoff run --early`` in CI for the constraints
     - partition: sign-off slack and crossings pass in every mode (R09); top:
       setup passes in every mode, hold open in capture and shift (R09)
   * - 12
     - Partitions of about 4:5 were planned to keep the block 2.4:1, but 2:3
       partitions fit when the row of partitions is narrower than the block.
     - high
     - Partitions about 113 x 169 um (2:3 at 52%), block about 548 x 228 um with
       about 30 um at each end.
     - CI floorplan check on the placed partition and the top's outline
     - pass (R01, R02, CI floorplan check)
   * - 13
     - Every fakeram input needs 50 ps of hold at every corner. At five BUFx2 a
       pin, 690 partition inputs take 8.7% of the cell area.
     - medium
     - Hold repair may use the HB delay cells, and the macros are clocked no
       later than the registers that drive them.
     - hold-buffer area script on the routed partition and top
     - pass, partition 1.74% and top 5.70% of cell area (``cell_mix.py``,
       R09)
   * - 14
     - One sweep a line is 256 reads plus latency and a dependent decision, so
       at least 258 cycles a line.
     - medium
     - Each line's sweep starts right after the previous one and evaluates both
       outcomes of the previous line's decision.
     - ``FIGURE search_cycles_per_line`` in the workload (16 lines); a table of
       24 lines needs a build with ``CAND_LINES`` = 24
     - 16 lines pass (R03); 24 lines open
   * - 15
     - With hard fails kept from ECC, a quadrant with one hard fail at row 10,
       column 5, and unused spares never offered that fail a line, since only
       multi-fail words fed the table. So did 33 scattered singles against an
       ECC budget of 32 with one free spare row.
     - high
     - A lone fail that ECC may not take puts its column into the table and
       needs its row when no chosen column covers it. Spare rows left over
       relieve ECC, two-word rows first.
     - model tests of the lone hard fail and of 33 singles; bench run
       ``review_b``
     - pass (model tests, R03)
   * - 16
     - The top had one header per quadrant and held only the second sweep, so
       header N+1 (after about 770 cycles) replaced the settings and mask of
       sector N while sector N was still searched.
     - high
     - ``sum_ready`` stays low from the first header word until the allocator
       has written that quadrant's section of the previous sector.
     - bench run ``order`` (sector N searched with a full table while sector
       N+1 has other budgets)
     - pass (R03)
   * - 17
     - A fast quadrant's next sector could enter the current record, so a
       record held quadrant 0 twice and quadrant 3 not at all.
     - high
     - Each quadrant is taken once per record, and a quadrant that finishes
       early waits with its summaries held.
     - bench run ``order``
     - pass (R03)
   * - 18
     - Columns 0 and 1 failing together over rows 0 to 19 (4 spare rows, 1 spare
       column, ECC budget 64) are repairable with either column, but a table of
       rows and columns needs 22 lines against 16. With three such columns and 2
       spare columns every word saturates.
     - high
     - The table holds columns only, and the rows follow from the chosen columns
       (finding 21). The saturated variant stays conservative.
     - model tests of both variants; the saturated one is a listed miss
     - two-column case passes (model tests); saturated case is a listed miss
   * - 19
     - The phase generator had no defined start, so the tester could not know
       which ``clk`` edge starts ``shift_ph0`` and could load every chain one bit
       off.
     - high
     - The counter is held at zero while the synchronized ``test_mode`` is low,
       so the first ``shift_ph0`` edge follows the third ``clk`` edge with
       ``test_mode`` high.
     - scan shift simulation that starts from ``test_mode`` rising
     - fixed in the RTL; the top's scan shift simulation starts the phases from
       ``test_mode`` rising and passes (R04)
   * - 20
     - A trial-count write between quadrant 0's and quadrant 1's first vector of
       sector 5 gave the two quadrants different settings, and multi-register
       settings could be sampled half written.
     - medium
     - Settings go into a shadow set with a commit. A commit applies from the
       first sector that no quadrant has opened, found under ``cfg_hold``.
     - bench runs ``settings`` and ``regs``
     - pass (R03)
   * - 21
     - Review of the column-only table. The search decides columns alone, and
       for each column set the needed rows, ECC words and relief rows follow
       exactly. Reverse deletion in column order can end with more columns than
       spare columns where another order would fit, and then says
       ``NO_REPAIR``. A column whose fails are all alone in their words never
       enters the table, so a spare column is never spent to relieve ECC (10
       of 300 random sectors in the model tests).
     - low
     - Accepted as a conservative verdict. The model counts such cases against
       the exhaustive search on random sectors.
     - model soundness test on random sectors
     - pass (model tests)
   * - 22
     - The top's 560 fail-vector ports lay on their partitions' pins with no
       buffer and no wire, so sign-off found them unbuffered and without
       parasitics (R09). A buffer placed beyond the partition would cross it.
     - high
     - A strip of 14 rows (3.78 um) between the north edge and the
       partitions holds one port buffer under each pin, placed by script in
       the committed pin order. The top's core ends two rows below the north
       edge, as at the south edge, since a row whose rail lies on the die edge
       gets no via stack.
     - ``check_floorplan.py --top``; ``signoff run`` checks ``parasitics`` and
       ``electrical``
     - pass (R11). The strip's top five rows were left without supply there,
       because pdngen ended the M7 straps at their last M6 crossing. The
       straps now reach the top rail, and the grid check passes (R12).
   * - 23
     - Case from finding 22. At the 4.32 um pitch of the top's M5 and M6
       straps, 53 of the 560 fail-vector pins (0.827 um apart, on M5) fall
       within a strap pair, for example ``fv0_bits[19]`` at x = 57.672 um
       inside a VDD strap at 57.66 to 57.78 um.
     - high
     - The strip has no M5 or M6 supply. Its rails are fed from the M7 straps
       by stacks of single vias, each on an M5 track at least 0.096 um from
       every pin (798 stacks).
     - ``check_floorplan.py --top`` fails where a pin track meets a supply
       shape (seen to fail in its tests)
     - pass on the top's grid (R11)
   * - 24
     - In the test modes the core, the register domain and quadrant 0 all run
       on ``shift_ph0``, but the chain that aligns ``reg_clk`` with the core in
       func sat after the register domain's clock mux and delayed it in the
       test modes too (hold -383 ps in capture and shift, R09). The core also
       met quadrant 0 about 150 ps early there.
     - high
     - The ``reg_clk`` chain moves to the mux's functional input. Chains on
       the test inputs of the core's and the register domain's muxes align
       both with quadrant 0 in the test modes.
     - ``signoff run`` hold in capture and shift at SS and FF
     - the -383 ps miss is gone (R11). Two endpoints on ``rst_n`` into the
       reset synchronizer still missed by 36.9 ps, a path that func does not
       check for hold and the flow's repair never saw (finding 27).
   * - 25
     - The partition's port registers at the foot of the east macro channel
       were clocked 93 ps after the mean of all port registers (R07), through
       an 85 um wire back down the channel from the tree's root.
     - medium
     - A branch of their own from a tap beside the clock pin, over the macros'
       south edge, with delay buffers to the other port registers' mean.
     - ``signoff run`` port skew of the partition
     - pass, 42.8 ps at SS (R10, R11)
   * - 26
     - Where an M5 strap lies over a macro's pin edge, the macro grid's via
       pad ends 38 nm from the wire that leaves the next signal pin (M4.S.2).
       The partition's DRC drops it on the black-box macro's pins, the top's
       DRC counts it (36 markers, R09).
     - medium
     - The ECO stage removes such a via where its pin row keeps another
       (110 in the partition).
     - ``signoff run`` DRC of the top
     - pass, no M4.S.2 marker at the top (R11)
   * - 27
     - The flow's hold repair reads only the func constraints. In func,
       ``rst_n`` has no hold check and the register port's crossings between
       ``clk`` and ``reg_clk`` are asynchronous, but in capture and shift all
       of them run on ``shift_ph0`` and are timed: hold missed by 36.9 ps on
       ``rst_n`` into the core's reset synchronizer and by 10 to 18 ps on the
       register port's synchronizers (R11).
     - high
     - After the func repair at global route, a session of its own reads the
       capture constraints and puts a delay cell at each endpoint under 15 ps
       where func setup leaves room (``test_hold.tcl``). The routed top's ECO
       lists capture endpoints from its own capture session as well.
     - ``signoff run`` hold in capture and shift at SS and FF
     - R12
   * - 28
     - The partition's timing views carry no on-chip-variation derate inside
       the partition: ``write_timing_model`` leaves the SDC's 5% derates out
       of its arcs. At FF the hold arc of ``fv_bits[37]`` reads 126.7 ps in
       the view and 139.3 ps in the partition alone with the derates, and
       flat timing read that path from ``fv1_bits[37]`` 16.7 ps worse than
       the top did through the view (R12: -1.5 ps flat, +15.2 ps at the top).
       The ECO held such paths only to 14 ps.
     - medium
     - The top's ECO holds each hold endpoint whose path crosses a partition
       pin to 30 ps and gives it delay cells for 34 ps (22 and 28 ps up to
       R15). The chip team is told
       that the block's models carry no derate either (integration notes,
       timing at chip level).
     - flat timing (``flat_timing.py``) in every mode at SS and FF
     - passes in R17, the release run: flat hold +2.0 ps at FF in func
       (+5.3 ps on a fail-vector input). R15, with the threshold at 22 ps,
       missed by 0.3 ps: there the top read ``fv1_bits[37]`` at +22.1 ps,
       and the gap to flat was 22.4 ps, of which 7.6 ps came from a budget
       reference that flat timing takes from the mean over the partitions'
       registers too. The views still carry no derate, and a fixed
       threshold may fall short on another layout, which a boundary ECO
       driven from flat timing would not (open item)
   * - 29
     - The sign-off configuration listed the crossing from the register
       port's flip-flop that ends scan chain 3 into ``scan_out[3]`` by that
       flip-flop's name, ``reg_rdata[18]``. The chains are stitched by
       location, so the name follows the placement, and in the release
       run's top ``reg_ack`` ends the chain: ``crossings`` failed with one
       unlisted crossing (R15).
     - medium
     - The entry names the whole register port, ``u_reg_port.*`` into
       ``scan_out``, with the same reason (``scan_out`` carries chain data
       only in the test modes).
     - ``signoff run --only crossings`` on R14's top and on R15's
     - passes on both (R15); the whole run passes (R15, R17)
   * - 30
     - A core reset during a register access, with ``reg_clk`` at 100 MHz:
       ``rst_n`` falling between the core's read and the ``reg_clk`` edge that
       passed the acknowledge gave a read of 0, since the register file's read
       data were cleared, and the reset of the core side's handshake raised a
       second ``reg_ack`` after ``reg_req`` had fallen. That second access ran
       on whatever the master had put on the bus by then (a write of 0x0F0F
       to ``THRESH`` after reads of ``ID``, or ``ERROR[1]`` from an unmapped
       index).
     - serious
     - ``rst_n`` no longer clears the port's handshake, which ``reg_rst_n``
       resets on both clocks. The ``reg_clk`` side takes a copy of the bus
       with the request and passes one acknowledge with the read data. The
       core carries out one access per request and holds it off while in
       reset. The interface description gives the outcome by where ``rst_n``
       falls and the access times in ``reg_clk`` edges.
     - bench run ``regs``: 213 accesses cut at every ``clk`` edge, with the
       outcome window and access times checked
     - passes: the ``regs`` run fails on the released RTL and passes on the
       repaired one. R19's layout of the repaired top ends SIGNOFF PASS and
       passes flat timing
   * - 31
     - The test-mode constraints put every top scan chain on ``shift_ph0``.
       Chains 4 to 7 are the partition reset registers, clocked by
       ``shift_ph0`` to ``shift_ph3``, so the same-edge hold of
       ``scan_in[5]`` to ``[7]`` at their own phase was never timed and
       ``scan_out[5]`` to ``[7]`` were required against ``shift_ph0``.
     - medium
     - Bit ``q + 4`` of ``scan_in`` and ``scan_out`` is timed against
       ``shift_ph<q>`` in ``capture`` and ``shift``, at both levels and flat.
     - sign-off timing and flat timing in ``capture`` and ``shift`` at SS and
       FF
     - the top's sign-off times the new phases and passes every hold and
       setup check of capture and shift (R18). Flat timing in capture is
       finding 32
   * - 32
     - ``scan_enable`` reached ``u_quad1``'s pin 355 ps after the top's port
       at SS, over a detour of about 170 um behind three wire buffers and a
       leaf of 24 loads, and flat timing missed capture setup into the
       partition's clock gates by 196.9 ps (R18). The clock tree stage sorts
       ``scan_enable``'s loads into tiles by each instance's lower left
       corner, which for a partition lies about 58 um west of its pin. The
       partition's timing views carry no ``scan_enable`` arc, since they are
       written in ``func``, where it is held at 0, so neither the flow nor the
       top's sign-off timed the path.
     - high
     - The top's ECO gives each partition's ``scan_enable`` pin a buffer right
       under it, fed by the nearest distribution buffer of the tree. Flat
       timing stays the only check of the path across the partition's edge.
     - flat timing (``flat_timing.py``) in ``capture`` and ``shift`` at SS and
       FF
     - passes in R19: ``u_quad1``'s pin 131 ps after the port, capture setup
       at SS +74.7 ps on the same path
   * - 33
     - The clock tree stage left the leaf buffer of ``u_reg_file``'s first bus
       bank clock 78 um from its far sinks, which read 61.3 ps of slew at TT
       against the 60 ps limit (R18). Nothing in the flow mended clock slew
       after the tree.
     - medium
     - The top's ECO reads every clock pin at TT on the detailed route and
       moves each leaf buffer whose sinks exceed 45 ps to the middle of its
       loads. It reads the detailed route, before the ECO routes every net
       again: there R18's far pins read 51.8 ps, so the threshold lies 15 ps
       under the limit.
     - sign-off ``clocks``
     - passes in R19: worst clock slew 43.0 ps at TT
