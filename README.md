# Maia-BISR

Maia-BISR is the fail-bitmap and spare-allocation engine of an eMRAM self-repair
controller, in ASAP7 at 1.0 GHz. Four hardened `maia_quad` partitions (five
256x128 macros each) count write fails per cell over several trials, keep a
retention bitmap and classify every cell. The `maia_bisr` top (four 256x64
summary macros and a 128x64 record buffer) allocates spare rows, spare columns
and single-bit ECC jointly and sends a repair record with a CRC-16 to the fuse
controller.

![maia_bisr routed, R19](runs/R19_bisr_route.png)

**Release 1.0** is commit `3711817`, signed off in its release run R17. Since
then the register port no longer loses a read or repeats an access under a
core reset, and the test-mode constraints time the top's scan chains 4 to 7
against their own phase. R18 laid both levels out again with these fixes and
missed clock slew and flat capture setup at the top; R19 mends both with a
scripted ECO on R18's routed top. In R19 both levels end **SIGNOFF PASS** and
every own check passes, flat timing included. No release has been made since
1.0.

## Targets

Each figure names the run that made it (records in [runs/](runs/README.rst)).
Figures that rest on the macros' typical-only timing views are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| vector interval while accumulating | at most 2 cycles | 2.0 | R19 (bench `workload`) | `1c6e333` |
| search cycles per table line | at most 256 | 256 | R19 (bench `workload`) | `1c6e333` |
| die area, `maia_quad` | at most 22,000 um2 | 21,199 um2 (sign-off `goals`) | R19 | `d6488c1` |
| die area, `maia_bisr` | at most 137,000 um2 | 135,451 um2 (570.078 x 237.6 um, sign-off `goals`) | R19 | `1c6e333` |
| setup and hold, every mode, SS and FF, `maia_quad` | met | met: setup +64.8 ps, hold +4.3 ps (54 of 54 items) | R19 | `d6488c1` |
| setup and hold, every mode, SS and FF, `maia_bisr` | met | met: setup +42.5 ps (func, SS), hold +8.4 ps (func, FF); 54 of 54 items | R19 | `1c6e333` |
| port skew, `maia_quad` | within 50 ps of the mean | 41.9 ps at SS, 33.9 at TT, 29.7 at FF | R19 | `d6488c1` |
| port skew, `maia_bisr` | within 50 ps of the mean | 43.6 ps at SS, 34.5 at TT, 29.4 at FF | R19 | `1c6e333` |
| slew, capacitance, port buffers | Liberty limits, 320 ps | pass at both levels (19 of 19 items each) | R19 | `d6488c1`, `1c6e333` |
| clock slew | at most 60 ps at every clock pin | pass: partition 27.8 ps, top 43.0 ps at TT (0 of 3,256 pins over) | R19 | `d6488c1`, `1c6e333` |
| flat timing across both levels | met | met: setup +46.9 ps (func, SS), +74.7 ps in capture at SS on `scan_enable` into `u_quad1`'s clock gates; hold +6.9 ps (func, FF) | R19 (`flat_timing.py`) | `d6488c1` |
| SLVT share of cells | at most 32% per level | partition 13.05%, top 9.24% | R19 (`cell_mix.py`) | `d6488c1` |
| hold buffers | under 8% of cell area | partition 1.64%, top 6.91% | R19 (`cell_mix.py`) | `d6488c1` |
| static IR at 1.25x peak functional power | 3% per rail, both levels together | VDD 12.17 mV (1.93%), VSS 8.09 mV (1.28%) | R19 (`ir_drop.py`) | `d6488c1` |
| static IR at 1.25x shift power | 3% per rail, both levels together | VDD 4.09 mV (0.65%), VSS 2.55 mV (0.40%) | R19 (`ir_drop.py`) | `d6488c1` |
| static IR at the workload's power (sign-off) | 0.5% partition, 1.9% top | partition VDD 0.45%, VSS 0.24%; top VDD 1.60% (11.2 mV at the record buffer's RAM), VSS 1.40% | R19 | `d6488c1`, `1c6e333` |
| top supply grid connected | every pin | pass (7 of 7) | R19 | `1c6e333` |
| DRC and LVS | clean | pass at both levels (the deck on 279 of the top's 1,392 windows and 44 of the partition's 216) | R19 | `d6488c1`, `1c6e333` |
| scan chains shift and capture | every chain | pass at both levels, routed: partition 8 chains (R18, the same netlist as R19's), top 40 (R19) | R18, R19 (`scan_sim.py`) | `5d092e8`, `d6488c1` |
| no control output unknown after reset | every control output | pass at both levels on RTL and on the routed netlists | R19 (`reset_check.py`) | `d6488c1` |
| coverage over all runs | 90% of lines and branches | pass at both levels (sign-off `coverage`) | R19 | `d6488c1`, `1c6e333` |
| surviving mutants | each killed or proven | five proven unobservable at the top by `make proofs` (see below); 26 also killed by the column tally's unit bench | `make proofs` on the repaired RTL; `tests/function` | `5d092e8`; `f019775` |
| cells, `maia_quad` (estimate 25,000) | at most 50,000 | 30,087 at synthesis, 31,501 routed | R19 | `d6488c1` |
| cells, `maia_bisr` (estimate 15,000) | at most 30,000 | 16,716 at synthesis, 20,007 routed | R19 | `1c6e333` |

The partition is 21% over its cell estimate. The column tallies (two 9-bit
counters for each of 128 columns) are about 45% of it. `CAND_LINES` moves the
top by only 218 cells over its accepted range, so the planned 16 is kept.

## Release 1.0

**Release 1.0 is commit `3711817`.** In R17, `make signoff
SIGNOFF_FLAGS=--release` ran in a clean checkout of that commit with an empty
build folder, on 8 threads, in 3 hours 54 minutes, and `signoff run
--release` ended **SIGNOFF PASS** on `maia_quad` and then on `maia_bisr`,
followed by every own check, all passing (`runs/R17_release.rst`). Its
hand-off views were built by `make views RUN_NAME=R17` in the release
checkout.

## Since release 1.0

Two faults of release 1.0 are mended (design review findings 30 and 31):

- A core reset during a register access could give a read of 0 and a second
  `reg_ack` that ran an access on the master's later bus values. `rst_n` no
  longer clears the register port's handshake (`cc3266e`), and the bench's
  `regs` run cuts 213 accesses at every `clk` edge (`ab1baf6`).
- The test-mode constraints timed the top's scan chains 4 to 7 against
  `shift_ph0`. Each now has its own phase (`3a44b08`).

R18 built both levels again at `5d092e8` with `make signoff
SIGNOFF_FLAGS=--record` in the working checkout, on 8 threads
(`runs/R18_closure.rst`). The partition came out as R17's layout and ends
**SIGNOFF PASS**. The top missed the clock slew limit on three clock pins
(61.3 ps at TT against 60) and flat capture setup at SS by 196.9 ps, from
`scan_enable` into `u_quad1`'s clock gates (design review findings 32 and
33).

R19 mends both in the top's ECO stage, which now sources `eco_drivers.tcl`
(`d6488c1`): each partition's `scan_enable` pin gets a buffer right under it,
fed by the nearest distribution buffer of the tree, and each clock leaf
buffer whose sinks read more than 45 ps at TT moves to the middle of its
loads (`runs/R19_closure.rst`). Only the top's ECO, final stage and views
were built again, with `make route-bisr` on 8 threads, from R18's detailed
route. The partition's sign-off (`d6488c1`) and the top's (`1c6e333`) were
whole runs with `--record`, and both end **SIGNOFF PASS**. Every own check,
run at `d6488c1`, passes: flat timing reads capture setup at SS +74.7 ps on the path that
missed, and its worst setup is +46.9 ps (func, SS). `make views
RUN_NAME=R19` wrote R19's hand-off views (39 files, none missing), and
`runs/signoff.csv` holds R19's figures. This was not a release run.

`eco_drivers.tcl` changed after R19 in one comment (`60286e9`), so
the next build runs the top's ECO stage again; the layout does not depend on
the comment.

## RTL freeze

The RTL is frozen at commit `171f659`. Later RTL changes need a reason from a
report, a review finding or a failing test, given in their commit message.
Since the freeze the block's bench no longer expects `scan_out` low, which
holds in the RTL but not in the stitched netlists, a unit bench of the column
tally was added, and the register port and its reset changed for design
review finding 30 (`cc3266e`, with the failing bench run in `ab1baf6`).

## Open items

`signoff/pending` is empty: R19's whole runs miss nothing at either level.
These items are open:

- The partitions' timing views carry no `scan_enable` arc, since they are
  written in `func`, where it is held at 0. The flow and the top's sign-off
  therefore do not time `scan_enable` into a partition; flat timing does
  (design review finding 32).
- The clock tree stage still sorts `scan_enable`'s loads into tiles by each
  instance's lower left corner, which for a partition lies about 58 um from
  its pin. The ECO re-drives the partition pins after routing; the tree
  stage is left as it is, since changing it would lay the top out again from
  the clock tree.
- The ECO judges clock slew on the detailed route, before it routes every
  net again from its guides, and that reroute added 9.5 ps to one clock net
  in R18. Nothing in the flow reads clock slew after the reroute; sign-off
  does.
- Flat hold passes by 6.9 ps (R19 and R18, 2.0 ps in R17) because the top's ECO
  holds every hold path through a partition pin to 30 ps. That is a fixed margin: R15, with
  22 ps, missed by 0.3 ps, since the gap between the top's reading through
  the partition's view and flat timing (22.4 ps there) depends on which
  register lies nearest the mean clock arrival in each analysis, and so on
  the layout (`runs/R15_release.rst`). A boundary ECO driven from flat timing
  would follow it. At 30 ps the top's hold buffers took 7.85% of its 8% in
  R17 and take 6.91% in R19.
- The partition's timing views, and so the block's, carry no on-chip
  variation derate inside the partition (`write_timing_model` leaves the
  SDC's derates out): at FF the hold arc of `fv_bits[37]` is 12.6 ps short
  (design review finding 28). The top's ECO holds paths through a partition
  pin to 30 ps to cover this (22 ps up to R15), and the integration notes
  tell the chip team.
- The ECO's hold swaps judge setup room only on the paths from the swapped
  cell's output, not on those into it. In R14 this cost the path from
  `fuse_ready` into `u_fuse_tx.skid_data_q[2]` 11.4 ps (+5.9 ps left). In
  R19 the top's worst setup path is from `fuse_ready` into
  `u_fuse_tx.fuse_data[21]` (+42.5 ps).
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
- The outcome of a register access cut by `rst_n` is checked against the
  interface description's window (0 to 3 ns after the edge that starts the
  access) in the RTL bench only, with ideal clocks. In the layout the window
  also moves with the `rst_n` synchronizer's input path, which sign-off
  bounds to one `clk` period, and with the skew between `clk` and `reg_clk`.
- The bench's new check that `reg_ack` is low on the first edge after
  `reg_req` falls with `reg_rst_n` was not seen to fail on a bad design.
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
each file's source run, commit and checksum. The integration notes tell the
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
