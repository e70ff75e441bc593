# Maia-BISR

Maia-BISR is the fail-bitmap and spare-allocation engine of an eMRAM self-repair
controller, in ASAP7 at 1.0 GHz. Four hardened `maia_quad` partitions (five
256x128 macros each) count write fails per cell over several trials, keep a
retention bitmap and classify every cell. The `maia_bisr` top (four 256x64
summary macros and a 128x64 record buffer) allocates spare rows, spare columns
and single-bit ECC jointly and sends a repair record with a CRC-16 to the fuse
controller.

![maia_bisr routed, R15](runs/R15_bisr_release.png)

In the release run (R15), both levels end **SIGNOFF PASS** with the release
bars: `maia_quad` with 28 checks passed and `maia_bisr` with 29. Every own
check passes except flat timing, which misses hold by 0.3 ps at FF on two
fail-vector inputs of `u_quad1`, so release 1.0 is not made (see below).
R16 ran the release top's ECO again with every path through a partition pin
held to 30 ps instead of 22 ps: its sign-off timing checks and flat timing
pass (flat hold +2.0 ps), and the flow now holds that change.

## Targets

Each figure names the run that made it (records in [runs/](runs/README.rst)).
Figures that rest on the macros' typical-only timing views are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| vector interval while accumulating | at most 2 cycles | 2.0 | R15 (bench `workload`) | `b63a42a` |
| search cycles per table line | at most 256 | 256 | R15 (bench `workload`) | `b63a42a` |
| die area, `maia_quad` | at most 22,000 um2 | 21,199 um2 (sign-off `goals`) | R15 | `b63a42a` |
| die area, `maia_bisr` | at most 137,000 um2 | 135,451 um2 (570.078 x 237.6 um, sign-off `goals`) | R15 | `b63a42a` |
| setup and hold, every mode, SS and FF, `maia_quad` | met | met: setup +64.8 ps, hold +4.3 ps (54 of 54 items) | R15 | `b63a42a` |
| setup and hold, every mode, SS and FF, `maia_bisr` | met | met: setup +16.2 ps (func, SS), hold +7.6 ps (FF, every mode); 54 of 54 items | R15 | `b63a42a` |
| port skew, `maia_quad` | within 50 ps of the mean | 41.9 ps at SS, 33.9 at TT, 29.7 at FF | R15 | `b63a42a` |
| port skew, `maia_bisr` | within 50 ps of the mean | 33.1 ps at SS, 29.7 at TT, 27.3 at FF | R15 | `b63a42a` |
| slew, capacitance, port buffers | Liberty limits, 320 ps | pass at both levels (19 of 19 items each) | R15 | `b63a42a` |
| flat timing across both levels | met | **not met** in the release run: hold -0.3 ps at FF in func (`fv1_bits[37]` into `u_quad1`, TNS -0.4 ps), setup +10.6 ps (capture, SS). Met on R16's top (the same layout, ECO with a 30 ps boundary threshold): hold +2.0 ps, setup +12.4 ps | R15; R16 (`flat_timing.py`) | `b63a42a`; `b0f1409` with the threshold change |
| SLVT share of cells | at most 32% per level | partition 13.05%, top 11.04% | R15 (`cell_mix.py`) | `b63a42a` |
| hold buffers | under 8% of cell area | partition 1.64%, top 7.72% | R15 (`cell_mix.py`) | `b63a42a` |
| static IR at 1.25x peak functional power | 3% per rail, both levels together | VDD 12.27 mV (1.95%), VSS 7.96 mV (1.26%) | R15 (`ir_drop.py`) | `b63a42a` |
| static IR at 1.25x shift power | 3% per rail, both levels together | VDD 4.17 mV (0.66%), VSS 2.49 mV (0.39%) | R15 (`ir_drop.py`) | `b63a42a` |
| static IR at the workload's power (sign-off) | 0.5% partition, 1.9% top | partition VDD 0.45%, VSS 0.24%; top VDD 1.62% (11.3 mV at the record buffer's RAM), VSS 1.39% | R15 | `b63a42a` |
| top supply grid connected | every pin | pass (7 of 7) | R15 | `b63a42a` |
| DRC and LVS | clean | pass at both levels (the deck on 279 of the top's 1,392 windows and 44 of the partition's 216) | R15 | `b63a42a` |
| scan chains shift and capture | every chain | pass at both levels (partition 8 chains, top 40, routed) | R15 (`scan_sim.py`) | `b63a42a` |
| no control output unknown after reset | every control output | pass at both levels on RTL and on the routed netlists | R15 (`reset_check.py`) | `b63a42a` |
| coverage over all runs | 90% of lines and branches | pass at both levels (sign-off `coverage`) | R15 | `b63a42a` |
| surviving mutants | each killed or proven | five proven unobservable at the top by `make proofs` (see below); 26 also killed by the column tally's unit bench | R11 proofs; `tests/function` | `42bba7f`; `f019775` |
| cells, `maia_quad` (estimate 25,000) | at most 50,000 | 30,087 at synthesis, 31,501 routed | R15 | `b63a42a` |
| cells, `maia_bisr` (estimate 15,000) | at most 30,000 | 16,307 at synthesis (sign-off `size`), 19,799 routed | R15 | `b63a42a` |

The partition is 21% over its cell estimate. The column tallies (two 9-bit
counters for each of 128 columns) are about 45% of it. `CAND_LINES` moves the
top by only 218 cells over its accepted range, so the planned 16 is kept.

## Release 1.0

**Release 1.0 is not made.** Its candidate is commit `b63a42a`. In R15,
`make signoff SIGNOFF_FLAGS=--release` built both levels to GDS in a clean
checkout of `0effd21` on 8 threads (the partition in 55 minutes, the top in
3 hours 4 minutes). The checkout was then moved to `b63a42a`, which changes
only one crossing entry of the top's sign-off configuration (design review
finding 29), and the run was resumed there. No flow stage was rebuilt, since
the content of every stage's inputs is the same, and in 1 hour 57 minutes
`signoff run --release` ended **SIGNOFF PASS** on `maia_quad` and then on
`maia_bisr`, followed by the own checks.

Closed in R15: setup and hold in every mode at SS and FF at both levels in
sign-off, port skew, slew and capacitance, the port buffers, DRC and LVS,
the supply grid, the sign-off `ir` check at both levels, static IR at 1.25
times both workloads, SLVT share and hold-buffer area at both levels, the
scan chains, the reset check, coverage, area and cell counts.

Open: flat timing misses hold at FF in `func` by 0.3 ps on `fv1_bits[37]`
and by 0.1 ps on `fv1_bits[36]`. The top reads these paths through the
partition's fast view at +22.1 ps, just above the ECO's 22 ps threshold for
paths through a partition pin. Of the 22.4 ps between the two readings,
13.2 ps is the derate that the partition's views lack (design review finding
28), 7.6 ps comes from the budget reference (flat, the mean `clk` arrival is
taken over the partitions' registers too), and 1.4 ps is the clock at the
partition pin (`runs/R15_release.rst`). R16 redid the top's ECO on R15's
routed top with the boundary threshold at 30 ps (115 delay cells instead of
49): the sign-off command's timing checks pass (setup +24.2 ps, hold +7.0
ps), flat timing passes with hold +2.0 ps, and the hold buffers take 7.85%
of the top's cell area (`runs/R16_closure.rst`). The flow holds this change
from the commit that records R16 on, so release 1.0 needs a new release run
from the current commit. There is no 'tool:' row.

The hand-off views of R15 are built by `make views RUN_NAME=R15` into
`build/views/` in the release checkout (39 files, none missing). A fresh
`make signoff` followed by `make views` builds views from the committed files,
but with the ECO's new threshold (R16) and a top placement that may differ
(see Open items), so they will not be R15's.
`runs/signoff.csv` was renewed by the two whole runs with `--record` of `make
record`, started by hand side by side on the release layouts, since the
sign-off command does not record in a release run.

## RTL freeze

The RTL is frozen at commit `171f659`. Later RTL changes need a reason from a
report, a review finding or a failing test, given in their commit message.
Since the freeze, only the testbenches changed: the block's bench no longer
expects `scan_out` low, which holds in the RTL but not in the stitched
netlists, and a unit bench of the column tally was added.

## Open items

`signoff/pending` lists what the last whole runs still miss, with figure and
cause; it is empty. These items are open:

- Flat timing misses hold by 0.3 ps on R15's layout (see Release 1.0). R16
  passes with the ECO's boundary threshold at 30 ps, but that is a fixed
  margin: the budget reference of the flat session moves with the layout, and
  a boundary ECO driven from flat timing would follow it. At 30 ps the top's
  hold buffers take 7.85% of its 8%.
- The partition's timing views, and so the block's, carry no on-chip
  variation derate inside the partition (`write_timing_model` leaves the
  SDC's derates out): at FF the hold arc of `fv_bits[37]` is 12.6 ps short
  (design review finding 28). The top's ECO holds paths through a partition
  pin to 30 ps to cover this (22 ps up to R15), and the integration notes
  tell the chip team.
- The ECO's hold swaps judge setup room only on the paths from the swapped
  cell's output, not on those into it. In R14 this cost the path from
  `fuse_ready` into `u_fuse_tx.skid_data_q[2]` 11.4 ps (+5.9 ps left). In
  R15 the top's worst setup path is elsewhere (+16.2 ps, inside
  `u_allocator`).
- The top's stages do not follow the content of the partition's abstract and
  views: a partition routed again leaves the top's placement and clock tree
  as they are, and only the top's final stage (which reads the partition's
  GDS) is redone. After a partition change the top is rebuilt from its
  floorplan by hand, as a clean checkout does.
- R12's top (and so R13's and R14's) cannot be rebuilt exactly from the
  committed files: from the same scripts and the same partition abstract, the
  release run's top global placement came out different (the partition
  reproduced exactly). The thread count, not pinned when R12 was placed and
  pinned to 8 by `make signoff` now, is the likely cause. Whether two clean
  builds at 8 threads give the same top was not tried.
- `hold_mend.tcl` (the delay cells for endpoints that repair leaves at global
  route) passes its margin to `find_timing_paths` in seconds where the tool
  reads ps, so it mends only endpoints under 0 ps. The ECO's scripts had the
  same fault and are fixed; this one is left as is until the partition is
  next routed, since the partition's global route depends on it and its
  signed-off database was made with it.

Also open, by our reading of the runs:

- Mutant 26 (the tally's `must_rows[3]` stuck at 0) is proven unobservable at
  the top's ports, but it changes the partition's summary words for a sector
  with more must-repair rows than spare rows. The column tally's unit bench
  (`tb/maia_quad_column_tally_tb.sv`, run by `make test`) kills it, but the
  sign-off command's mutants check of the partition runs only the block's
  bench and still counts it as a survivor.
- Mutant 101 is proven equivalent only with `reg_clk` at most 100 MHz. At 111
  MHz a COMMIT read 10 cycles after a commit exposes it.
- The saturated variant of finding 18 of the design review is a conservative
  verdict (`NO_REPAIR` for three columns failing together over 20 rows with two
  spare columns, although a repair exists). The model test keeps it visible.
- Columns of eligible singles are never spared to relieve ECC (10 of 300 random
  model sectors repair less well than the exhaustive search).
- A table of 24 lines has only been searched in a unit run of the allocator.
- The top's static IR uses RTL register activity. The partition's comes from a
  gate-level run of its routed netlist (`doc/power.rst`).

## Surviving mutants

The benches leave five mutants. Each is shown to change nothing at the ports
of `maia_bisr` by the formal proofs in `proofs/`, run with `make proofs`
(14 minutes on two cores):

| mutant | result |
| --- | --- |
| 26, `must_rows[3]` in the tally's `rows_neg_q` | killed by the column tally's unit bench (`tests/function`, 9 of its 32 cases fail on it), and proven unobservable at the top by `proofs/m026_rows_over`. It changes the mask and the summaries only for a sector with more must-repair rows than spare rows, which the allocator ends as ROWS_OVER without reading them |
| 97, `start` stuck in the load of `rows_left_q` | proven equivalent by `proofs/m097_rows_left` |
| 98, `op_ret_en` stuck in the retention slice's `en_q` | proven equivalent by `proofs/m098_ret_enable` |
| 101, `HOLD_SAMPLE` compare inverted for `apply_from_q` | proven equivalent with `reg_clk` at most 100 MHz by `proofs/m101_apply_from` |
| 107, the column finder's clear of `column` | proven equivalent by `proofs/m107_find_column` |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
a run that ends in SIGNOFF PASS at every level, with the project's own scripts
passing, signs the design off. It also needs OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, SBY with
Yices, Verilator, Icarus Verilog, KLayout and Python 3.11 with pytest
(installed by `.ci/run`).

## Test command

    make test

This is what CI runs: `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the flow of `maia_quad` through placement (with its stage
gate) and scan stitching, the partition's abstract, the top's synthesis,
`signoff run --early` on both levels, the floorplan check, and then the
model's tests, the column tally's unit bench and the tests of our own checks. It takes about 15 minutes on 15
cores.

`make signoff` rebuilds both levels from a clean checkout to GDS on 8
threads, runs `signoff run` on `maia_quad` and then on `maia_bisr`, and then
our own checks: the top's strip check, the scan shift simulation of both
routed levels, the four-state reset check, flat timing, SLVT share and
hold-buffer area, and static IR for both workloads with IR maps under
`build/ir/`. The top's synthesis and placement run beside the partition's
routing, and the partition's sign-off beside the top's routing. In the
release run (R15) the partition reached its views in 55 minutes, the top
its detailed route after 2 hours and its final stage after 3 hours 4
minutes, and the two sign-off runs and our own checks took 1 hour 57
minutes more. Each stage keeps its database under
`build/flow/LEVEL/` and is rebuilt only when the content of its inputs
changes. `make signoff SIGNOFF_FLAGS=--release` is the release run; `make
record` renews `runs/signoff.csv` from whole runs of their own on the built
layouts, since the sign-off command does not record in a release run.

`make views` builds the hand-off views of both levels (GDS, LEF, Liberty at
SS, TT and FF, netlists, SPEF, the SDC of every mode, the north pin order, the
scan chain description and the IR maps) into `build/views/` with a manifest of
each file's source run, commit and checksum. `doc/integration.rst` tells the
chip team how to place, connect, time and test the block.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, power and IR |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench of `maia_bisr`, the reset check's bench; `tb/models/` the macro models |
| `model/` | Python reference model, exhaustive repair search, case generator |
| `tests/` | generated cases (`tests/cases/`), model tests and tests of our own checks |
| `proofs/` | formal proofs of the mutants that the benches leave alive |
| `constraints/` | SDC of both levels in `func`, `capture` and `shift` |
| `flow/` | ORFS settings and our own Tcl stages; the north pin order; the views |
| `scripts/` | pin order, floorplan check, scan simulation, reset check, flat timing, cell mix, IR drop, bump points, views |
| `signoff/` | sign-off configuration and pending list; the limits files are the specification's |
| `runs/` | run table and records |
