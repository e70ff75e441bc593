# Maia-BISR

Maia-BISR is the fail-bitmap and spare-allocation engine of an eMRAM self-repair
controller, in ASAP7 at 1.0 GHz. Four hardened `maia_quad` partitions (five
256x128 macros each) count write fails per cell over several trials, keep a
retention bitmap and classify every cell. The `maia_bisr` top (four 256x64
summary macros and a 128x64 record buffer) allocates spare rows, spare columns
and single-bit ECC jointly and sends a repair record with a CRC-16 to the fuse
controller.

![maia_bisr routed, R11](runs/R11_bisr_route.png)

The design is **not signed off**. The partition's whole sign-off run ends
**SIGNOFF PASS** (R11, 28 checks). The top's whole run on the same commit ends
SIGNOFF FAIL with 23 checks passed: its fail-vector ports now meet buffers in
a strip above the partitions and pass parasitics and electrical, and the
misses left (grid, IR, one DRC rule, hold on two paths, port skew by 4 ps) are
listed below with their causes. The cause of the grid, IR and DRC misses is
fixed in the scripts, and a top run with that fix was not finished when these
figures were written.

## Targets

Each figure names the run that made it (records in [runs/](runs/README.rst)).
Figures that rest on the macros' typical-only timing views are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| vector interval while accumulating | at most 2 cycles | 2.0 | R11 (bench `workload`) | `2c56955` |
| search cycles per table line | at most 256 | 256 | R11 (bench `workload`) | `2c56955` |
| die area, `maia_quad` | at most 22,000 um2 | 21,199 um2 (sign-off `goals`) | R11 | `2c56955` |
| die area, `maia_bisr` | at most 137,000 um2 | 135,451 um2 (570.078 x 237.6 um) | R11 | `2c56955` |
| setup and hold, every mode, SS and FF, `maia_quad` | met | met: setup +64.8 ps, hold +4.3 ps (54 of 54 items) | R11 | `2c56955` |
| setup and hold, every mode, SS and FF, `maia_bisr` | met | setup met in every mode; hold -11.9 ps at FF in func (9 endpoints from `u_quad3`), -36.9 ps in capture and shift on `rst_n` into the reset synchronizer; pending | R11 | `2c56955` |
| port skew, `maia_quad` | within 50 ps of the mean | 42.8 ps at SS, 30.4 at FF | R11 | `2c56955` |
| port skew, `maia_bisr` | within 50 ps of the mean | 54.1 ps at SS (`quad0_reset_q`, 1 of 78), TT and FF pass; pending | R11 | `2c56955` |
| slew, capacitance, port buffers | Liberty limits, 320 ps | partition pass; top pass (19 of 19) | R11 | `2c56955` |
| flat timing across both levels | met | not rerun on R11; R09 missed hold by -42.7 ps (func, FF) and -41.2 ps (capture) | R09 | `b9bea17` |
| SLVT share of cells | at most 32% per level | partition 13.05%, top 11.19% | R11 (`cell_mix.py`) | `2c56955` |
| hold buffers | under 8% of cell area | partition 1.64%, top 7.75% | R11 (`cell_mix.py`) | `2c56955` |
| static IR at 1.25x peak functional power | 3% per rail, both levels together | partition VDD 3.75 mV, VSS 2.03 mV; the top's rails could not be solved (strip rows unconnected, see grid); pending | R11 (`ir_drop.py`) | `2c56955` |
| static IR at 1.25x shift power | 3% per rail, both levels together | not rerun on R11 (the run stops at the functional workload) | R11 | `2c56955` |
| static IR at the workload's power (sign-off) | 0.5% partition, 1.9% top | partition pass; top not computed (rails not in one piece); pending | R11 | `2c56955` |
| top supply grid connected | every pin | 1,576 VDD and 1,863 VSS pins cut off in the strip's top five rows; fixed in the scripts, rerun pending | R11 | `2c56955` |
| DRC and LVS | clean | partition pass; top LVS pass, DRC 36 M7.AUX.3 markers at the cut-short M7 straps (279 of 1,392 windows), M4.S.2 gone; pending | R11 | `2c56955` |
| scan chains shift and capture | every chain | partition pass; top pass (routed, 40 chains) | R11 (`scan_sim.py`) | `2c56955` |
| no control output unknown after reset | every control output | pass at both levels on RTL and on the routed netlists | R11 (`reset_check.py`) | `2c56955` |
| coverage over all runs | 90% of lines and branches | pass (99.3% lines, 97.0% branches in the partition) | R11 | `2c56955` |
| surviving mutants | each killed or proven | five proven unobservable at the top by `make proofs` (see below) | R11 proofs | `42bba7f` |
| cells, `maia_quad` (estimate 25,000) | at most 50,000 | 30,087 at synthesis, 31,501 routed | R11 | `2c56955` |
| cells, `maia_bisr` (estimate 15,000) | at most 30,000 | 15,967 at synthesis, 19,780 routed | R11 | `2c56955` |

The partition is 21% over its cell estimate. The column tallies (two 9-bit
counters for each of 128 columns) are about 45% of it. `CAND_LINES` moves the
top by only 218 cells over its accepted range, so the planned 16 is kept.

## RTL freeze

The RTL is frozen at commit `171f659`. Later RTL changes need a reason from a
report, a review finding or a failing test, given in their commit message.
Since the freeze, only the testbench changed: it no longer expects `scan_out`
low, which holds in the RTL but not in the stitched netlists.

## Open items

`signoff/pending` lists every miss of the last whole sign-off run with its
figure and cause. After R11 these are:

- The top's hold at FF in func, -11.9 ps into `u_receiver3.data_in_q[50]` from
  `u_quad3` (9 endpoints). Repair at global route left +14.1 ps, and routing
  took 26 ps. The ECO stage can only swap threshold voltages, and the data
  path had no cell left to slow.
- The top's hold in capture and shift, -36.9 ps at SS on `rst_n` into
  `u_core_reset_sync.stage1_q`. In func that path has no hold check, so the
  flow's repair, which reads only the func constraints, never sees it. A hold
  pass under the test-mode constraints is the next step.
- The top's supply grid: pdngen ended the M7 straps at their last M6
  crossing, 1.2 to 1.6 um below the core's top, so the via stacks of the
  north strip's top five rows had no strap to land on. `pdn_strip.tcl` now
  runs the straps on to the top rail, and `check_power_grid` finds every shape
  connected on the new grid. The top's static IR could not be solved for the
  same reason.
- The top's DRC found 36 M7.AUX.3 markers where the strip's via stacks put
  M7 pads past the ends of the cut-short straps. The same fix covers them.
- The top's levels check failed because the partition's whole run was still
  going when the top's run started. Run alone afterwards it passes.
- Flat timing has not been rerun on R11, so its last figures are those of R09.

Also open, by our reading of the runs:

- Mutant 26 (the tally's `must_rows[3]` stuck at 0) is proven unobservable at
  the top's ports, but it changes the partition's summary words for a sector
  with more must-repair rows than spare rows. A bench that drives `maia_quad`
  alone could catch it, and the partition's mutants check still counts it as
  a survivor.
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
| 26, `must_rows[3]` in the tally's `rows_neg_q` | proven unobservable at the top by `proofs/m026_rows_over`. It changes the mask and the summaries only for a sector with more must-repair rows than spare rows, which the allocator ends as ROWS_OVER without reading them |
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
model's tests and the tests of our own checks. It takes about 15 minutes on 15
cores.

`make signoff` rebuilds both levels from a clean checkout to GDS (about three
hours on 8 threads), runs `signoff run` on `maia_quad` and then on
`maia_bisr`, and then our own checks: the top's strip check, the scan shift
simulation of both routed levels, the four-state reset check, flat timing,
SLVT share and hold-buffer area, and static IR for both workloads with IR maps
under `build/ir/`. Each stage keeps its database under `build/flow/LEVEL/`
and is rebuilt only when the content of its inputs changes.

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
