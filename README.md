# Maia-BISR

Maia-BISR is the fail-bitmap and spare-allocation engine of an eMRAM self-repair
controller, in ASAP7 at 1.0 GHz. Four hardened `maia_quad` partitions (five
256x128 macros each) count write fails per cell over several trials, keep a
retention bitmap and classify every cell. The `maia_bisr` top (four 256x64
summary macros and a 128x64 record buffer) allocates spare rows, spare columns
and single-bit ECC jointly and sends a repair record with a CRC-16 to the fuse
controller.

![maia_bisr routed, R14](runs/R14_bisr_route.png)

Both levels end **SIGNOFF PASS** in a whole run of the sign-off command at
commit `4108d60` (R12): `maia_quad` with 28 checks passed and `maia_bisr` with
29. R12's flat timing missed hold by 1.5 ps on three fail-vector inputs,
because the partition's timing views carry no derate inside the partition
(design review finding 28). R13 and R14 ran the top's ECO again with a
higher hold margin on paths through a partition pin: on R14's layout
(commit `0effd21`) the sign-off command's timing checks pass (setup +5.9 ps,
hold +7.7 ps) and flat timing passes (hold +4.0 ps), and a whole run of the
sign-off command on R14's top ends **SIGNOFF PASS** with 30 checks passed
(commit `a9b7775`, the partition's run being R12's).

**Release 1.0 is not made.** Its run, `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of `0effd21`, was started and had not ended when
this was written; it rebuilds both levels to GDS, runs the
sign-off command with the release bars on both and then every own check. In
it the partition reproduced R12's routing (same wire length and via count)
and `signoff run signoff/maia_quad.toml --release` ended **SIGNOFF PASS**
with 28 checks passed (its lock check had nothing to compare in that
checkout and was not applicable); the top was in its ECO stage.

## Targets

Each figure names the run that made it (records in [runs/](runs/README.rst)).
Figures that rest on the macros' typical-only timing views are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| vector interval while accumulating | at most 2 cycles | 2.0 | R12 (bench `workload`) | `4108d60` |
| search cycles per table line | at most 256 | 256 | R12 (bench `workload`) | `4108d60` |
| die area, `maia_quad` | at most 22,000 um2 | 21,199 um2 (sign-off `goals`) | R12 | `4108d60` |
| die area, `maia_bisr` | at most 137,000 um2 | 135,451 um2 (570.078 x 237.6 um, sign-off `goals`) | R12 | `4108d60` |
| setup and hold, every mode, SS and FF, `maia_quad` | met | met: setup +64.8 ps, hold +4.3 ps (54 of 54 items) | R12 | `4108d60` |
| setup and hold, every mode, SS and FF, `maia_bisr` | met | met on R14's layout: setup +5.9 ps (func, SS), hold +10.8 ps in func (FF), +7.7 ps in capture and shift (FF); 54 of 54 items (R12: setup +17.3 ps, hold +7.8 ps) | R14 (whole run) | `a9b7775` |
| port skew, `maia_quad` | within 50 ps of the mean | 41.9 ps at SS, 29.7 at FF | R12 | `4108d60` |
| port skew, `maia_bisr` | within 50 ps of the mean | 28.1 ps at SS, 22.0 at TT, 18.3 at FF | R12 | `4108d60` |
| slew, capacitance, port buffers | Liberty limits, 320 ps | pass at both levels (top 19 of 19) | R12 | `4108d60` |
| flat timing across both levels | met | met on R14's layout: hold +4.0 ps at FF in func (`fv1_bits[60]` into `u_quad1`), setup +18.9 ps at SS; every mode and corner met (R12: hold -1.5 ps) | R14 (`flat_timing.py`) | `0effd21` |
| SLVT share of cells | at most 32% per level | partition 13.05%, top 10.98% | R12; top R14 (`cell_mix.py`) | `4108d60`; `0effd21` |
| hold buffers | under 8% of cell area | partition 1.64%, top 7.47% (R12: 7.45%) | R12; top R14 (`cell_mix.py`) | `4108d60`; `0effd21` |
| static IR at 1.25x peak functional power | 3% per rail, both levels together | VDD 12.29 mV (1.95%), VSS 7.59 mV (1.20%) | R12 (`ir_drop.py`) | `4108d60` |
| static IR at 1.25x shift power | 3% per rail, both levels together | VDD 4.16 mV (0.66%), VSS 2.51 mV (0.40%) | R12 (`ir_drop.py`) | `4108d60` |
| static IR at the workload's power (sign-off) | 0.5% partition, 1.9% top | partition pass; top VDD 1.62% (11.35 mV at the record buffer's RAM), VSS 1.39% | R12 | `4108d60` |
| top supply grid connected | every pin | pass (7 of 7) | R12 | `4108d60` |
| DRC and LVS | clean | pass at both levels (the deck on 279 of the top's 1,392 windows) | R12 | `4108d60` |
| scan chains shift and capture | every chain | pass at both levels (top 40 chains, routed) | R12 (`scan_sim.py`) | `4108d60` |
| no control output unknown after reset | every control output | pass at both levels on RTL and on the routed netlists | R12 (`reset_check.py`) | `4108d60` |
| coverage over all runs | 90% of lines and branches | pass at both levels (sign-off `coverage`) | R12 | `4108d60` |
| surviving mutants | each killed or proven | five proven unobservable at the top by `make proofs` (see below); 26 also killed by the column tally's unit bench | R11 proofs; `tests/function` | `42bba7f`; `f019775` |
| cells, `maia_quad` (estimate 25,000) | at most 50,000 | 30,087 at synthesis, 31,501 routed | R12 | `4108d60` |
| cells, `maia_bisr` (estimate 15,000) | at most 30,000 | 16,307 at synthesis (sign-off `size`), 19,678 routed | R12 | `4108d60` |

The partition is 21% over its cell estimate. The column tallies (two 9-bit
counters for each of 128 columns) are about 45% of it. `CAND_LINES` moves the
top by only 218 cells over its accepted range, so the planned 16 is kept.

## RTL freeze

The RTL is frozen at commit `171f659`. Later RTL changes need a reason from a
report, a review finding or a failing test, given in their commit message.
Since the freeze, only the testbench changed: it no longer expects `scan_out`
low, which holds in the RTL but not in the stitched netlists.

## Open items

`signoff/pending` lists what the last whole runs still miss, with figure and
cause; it is empty. These items are open:

- Release 1.0: its run from a clean checkout of `0effd21` had not ended at
  the time of writing (see above), so no release figures stand yet. The
  sign-off command refuses `--record` together with `--release`, so
  `runs/signoff.csv` is renewed by `make record` in runs of their own on the
  release's layouts.
- Of our own checks, only flat timing and the cell mix ran on R14's top;
  the scan simulation, reset check and static IR figures of the top in the
  table are R12's.
- The partition's timing views, and so the block's, carry no on-chip
  variation derate inside the partition (`write_timing_model` leaves the
  SDC's derates out): at FF the hold arc of `fv_bits[37]` is 12.6 ps short
  (design review finding 28). The top's ECO holds paths through a partition
  pin to 22 ps to cover this, and the integration notes tell the chip team.
- The top's worst setup path, `fuse_ready` into `u_fuse_tx.skid_data_q[2]`,
  fell to +5.9 ps in R14 (R12: +17.3 ps). The ECO's hold swaps moved that
  flip-flop to RVT for the hold of the scan path from its output, and judge
  setup room only on the paths from the swapped cell's output, not on those
  into it.
- The top's stages do not follow the content of the partition's abstract and
  views: a partition routed again leaves the top's placement and clock tree
  as they are, and only the top's final stage (which reads the partition's
  GDS) is redone. After a partition change the top is rebuilt from its
  floorplan by hand, as a clean checkout does.
- R12's top (and so R13's and R14's) cannot be rebuilt exactly from the
  committed files: from the same scripts and the same partition abstract, the
  release run's top global placement came out different (the partition
  reproduced exactly). The thread count, not pinned when R12 was placed and
  pinned to 8 by `make signoff` now, is the likely cause; it was not tried.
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
release run the partition reached its views in 55 minutes and the top its
detailed route 70 minutes in. Each stage keeps its database under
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
