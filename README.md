# Maia-BISR

Maia-BISR is the fail-bitmap and spare-allocation engine of an eMRAM self-repair
controller, in ASAP7 at 1.0 GHz. Four hardened `maia_quad` partitions (five
256x128 macros each) count write fails per cell over several trials, keep a
retention bitmap and classify every cell. The `maia_bisr` top (four 256x64
summary macros and a 128x64 record buffer) allocates spare rows, spare columns
and single-bit ECC jointly and sends a repair record with a CRC-16 to the fuse
controller.

![maia_bisr routed, R17 (the same layout as R16)](runs/R16_bisr_route.png)

**Release 1.0** is commit `3711817`. In its release run (R17), from a clean
checkout, both levels end **SIGNOFF PASS** with the release bars
(`maia_quad` with 28 checks passed, `maia_bisr` with 29) and every own check
passes, flat timing across both levels included (see below).

## Targets

Each figure names the run that made it (records in [runs/](runs/README.rst)).
Figures that rest on the macros' typical-only timing views are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| vector interval while accumulating | at most 2 cycles | 2.0 | R17 (bench `workload`) | `3711817` |
| search cycles per table line | at most 256 | 256 | R17 (bench `workload`) | `3711817` |
| die area, `maia_quad` | at most 22,000 um2 | 21,199 um2 (sign-off `goals`) | R17 | `3711817` |
| die area, `maia_bisr` | at most 137,000 um2 | 135,451 um2 (570.078 x 237.6 um, sign-off `goals`) | R17 | `3711817` |
| setup and hold, every mode, SS and FF, `maia_quad` | met | met: setup +64.8 ps, hold +4.3 ps (54 of 54 items) | R17 | `3711817` |
| setup and hold, every mode, SS and FF, `maia_bisr` | met | met: setup +24.2 ps (func, SS), hold +7.0 ps (FF, every mode); 54 of 54 items | R17 | `3711817` |
| port skew, `maia_quad` | within 50 ps of the mean | 41.9 ps at SS, 33.9 at TT, 29.7 at FF | R17 | `3711817` |
| port skew, `maia_bisr` | within 50 ps of the mean | 33.2 ps at SS, 29.8 at TT, 27.5 at FF | R17 | `3711817` |
| slew, capacitance, port buffers | Liberty limits, 320 ps | pass at both levels (19 of 19 items each) | R17 | `3711817` |
| flat timing across both levels | met | met: hold +2.0 ps (func, FF), +5.3 ps on a fail-vector input; setup +12.4 ps (capture, SS) | R17 (`flat_timing.py`) | `3711817` |
| SLVT share of cells | at most 32% per level | partition 13.05%, top 11.00% | R17 (`cell_mix.py`) | `3711817` |
| hold buffers | under 8% of cell area | partition 1.64%, top 7.85% | R17 (`cell_mix.py`) | `3711817` |
| static IR at 1.25x peak functional power | 3% per rail, both levels together | VDD 12.27 mV (1.95%), VSS 7.96 mV (1.26%) | R17 (`ir_drop.py`) | `3711817` |
| static IR at 1.25x shift power | 3% per rail, both levels together | VDD 4.17 mV (0.66%), VSS 2.49 mV (0.39%) | R17 (`ir_drop.py`) | `3711817` |
| static IR at the workload's power (sign-off) | 0.5% partition, 1.9% top | partition VDD 0.45%, VSS 0.24%; top VDD 1.62% (11.3 mV at the record buffer's RAM), VSS 1.39% | R17 | `3711817` |
| top supply grid connected | every pin | pass (7 of 7) | R17 | `3711817` |
| DRC and LVS | clean | pass at both levels (the deck on 279 of the top's 1,392 windows and 44 of the partition's 216) | R17 | `3711817` |
| scan chains shift and capture | every chain | pass at both levels (partition 8 chains, top 40, routed) | R17 (`scan_sim.py`) | `3711817` |
| no control output unknown after reset | every control output | pass at both levels on RTL and on the routed netlists | R17 (`reset_check.py`) | `3711817` |
| coverage over all runs | 90% of lines and branches | pass at both levels (sign-off `coverage`) | R17 | `3711817` |
| surviving mutants | each killed or proven | five proven unobservable at the top by `make proofs` (see below); 26 also killed by the column tally's unit bench | R11 proofs; `tests/function` | `42bba7f`; `f019775` |
| cells, `maia_quad` (estimate 25,000) | at most 50,000 | 30,087 at synthesis, 31,501 routed | R17 | `3711817` |
| cells, `maia_bisr` (estimate 15,000) | at most 30,000 | 16,307 at synthesis (sign-off `size`), 19,865 routed | R17 | `3711817` |

The partition is 21% over its cell estimate. The column tallies (two 9-bit
counters for each of 128 columns) are about 45% of it. `CAND_LINES` moves the
top by only 218 cells over its accepted range, so the planned 16 is kept.

## Release 1.0

**Release 1.0 is commit `3711817`.** In R17, `make signoff
SIGNOFF_FLAGS=--release` ran in a clean checkout of that commit with an empty
build folder, on 8 threads, in 3 hours 54 minutes: the partition reached its
views in 56 minutes, the top its final stage after 2 hours 40 minutes, and
`signoff run --release` ended **SIGNOFF PASS** on `maia_quad` and then on
`maia_bisr`, followed by every own check, all passing
(`runs/R17_release.rst`). The commits after it change only records and
documents.

Closed in R17: setup and hold in every mode at SS and FF at both levels in
sign-off and flat across both levels, port skew, slew and capacitance, the
port buffers, DRC and LVS, the supply grid, the sign-off `ir` check at both
levels, static IR at 1.25 times both workloads, SLVT share and hold-buffer
area at both levels, the scan chains, the reset check, coverage, area and
cell counts: every target in the table above.

Open: no target is missed, and `signoff/pending` is empty, so there is no
'tool:' row. The margins and weaknesses under Open items stay, the closest
being the top's hold-buffer area (7.85% against 8%) and flat hold (+2.0 ps),
which rests on a fixed 30 ps boundary threshold in the top's ECO.

R17's top is R16's layout: two clean builds at 8 threads (R15 and R17)
gave the same partition and the same top up to detailed routing, and R17's
ECO equals the one that R16 ran on R15's routed top (same logs and
netlists). A new checkout at 8 threads should therefore rebuild this
layout with `make signoff`; a third build was not run.

The hand-off views of release 1.0 are built by `make views RUN_NAME=R17`
into `build/views/` of the release checkout (39 files, none missing,
with a manifest of each file's run, commit and checksum). `runs/signoff.csv`
was renewed by whole runs with `--record` on R17's layouts (`make record`'s
two commands, started by hand beside the own checks), since the sign-off
command does not record in a release run.

## RTL freeze

The RTL is frozen at commit `171f659`. Later RTL changes need a reason from a
report, a review finding or a failing test, given in their commit message.
Since the freeze, only the testbenches changed: the block's bench no longer
expects `scan_out` low, which holds in the RTL but not in the stitched
netlists, and a unit bench of the column tally was added.

## Open items

`signoff/pending` lists what the last whole runs still miss, with figure and
cause; it is empty. These items are open:

- Flat hold passes by 2.0 ps (R17) because the top's ECO holds every hold
  path through a partition pin to 30 ps. That is a fixed margin: R15, with
  22 ps, missed by 0.3 ps, since the gap between the top's reading through
  the partition's view and flat timing (22.4 ps there) depends on which
  register lies nearest the mean clock arrival in each analysis, and so on
  the layout (`runs/R15_release.rst`). A boundary ECO driven from flat timing
  would follow it. At 30 ps the top's hold buffers take 7.85% of its 8%.
- The partition's timing views, and so the block's, carry no on-chip
  variation derate inside the partition (`write_timing_model` leaves the
  SDC's derates out): at FF the hold arc of `fv_bits[37]` is 12.6 ps short
  (design review finding 28). The top's ECO holds paths through a partition
  pin to 30 ps to cover this (22 ps up to R15), and the integration notes
  tell the chip team.
- The ECO's hold swaps judge setup room only on the paths from the swapped
  cell's output, not on those into it. In R14 this cost the path from
  `fuse_ready` into `u_fuse_tx.skid_data_q[2]` 11.4 ps (+5.9 ps left). In
  R17 the top's worst setup path is elsewhere (+24.2 ps, inside
  `u_allocator`).
- The top's stages do not follow the content of the partition's abstract and
  views: a partition routed again leaves the top's placement and clock tree
  as they are, and only the top's final stage (which reads the partition's
  GDS) is redone. After a partition change the top is rebuilt from its
  floorplan by hand, as a clean checkout does.
- R12's top (and so R13's and R14's) cannot be rebuilt exactly from the
  committed files: from the same scripts and the same partition abstract,
  R15's top global placement came out different (the partition reproduced
  exactly). The thread count, not pinned when R12 was placed and pinned to 8
  by `make signoff` now, is the likely cause. Two clean builds at 8 threads,
  R15 and R17, gave the same top through detailed routing (the databases
  differ in 10 bytes or fewer, untraced, with equal placement, logs and
  netlists); a build at another thread count was not tried.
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
| 99, `op_ret_en` stuck in the retention slice's `en_q` | proven equivalent by `proofs/m099_ret_enable` |
| 102, `HOLD_SAMPLE` compare inverted for `apply_from_q` | proven equivalent with `reg_clk` at most 100 MHz by `proofs/m102_apply_from` |
| 108, the column finder's clear of `column` | proven equivalent by `proofs/m108_find_column` |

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
release run (R17) the partition reached its views in 56 minutes, the top
its detailed route after 1 hour 51 minutes and its final stage after 2 hours
40 minutes, and the top's sign-off and our own checks took 1 hour 14
minutes more (3 hours 54 minutes in all). Each stage keeps its database under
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
