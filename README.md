# Maia-BISR

Maia-BISR is the fail-bitmap and spare-allocation engine of an eMRAM self-repair
controller, in ASAP7 at 1.0 GHz. Four hardened `maia_quad` partitions (five
256x128 macros each) count write fails per cell over several trials, keep a
retention bitmap and classify every cell. The `maia_bisr` top (four 256x64
summary macros and a 128x64 record buffer) allocates spare rows, spare columns
and single-bit ECC jointly and sends a repair record with a CRC-16 to the fuse
controller.

![maia_bisr placed](runs/R02_bisr_place.png)

The design is **not signed off**. Both levels are placed on the planned
floorplan with their scan chains stitched, and the partition is routed to GDS
with setup and hold met at SS and FF in every mode. The partition's whole
sign-off still fails or stops on seven checks (R05), and the top's clock tree,
routing and sign-off are the next work.

## Targets

Each figure names the run that made it (records in [runs/](runs/README.rst)).
Timing before the clock tree uses ideal clocks and placement parasitics, so it
is an estimate, as is every figure that rests on the macros' typical-only
timing views.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| vector interval while accumulating | at most 2 cycles | 2.0 | R03 (bench `workload`) | `5879919` |
| search cycles per table line | at most 256 | 256 | R03 (bench `workload`) | `5879919` |
| vector interval over whole sectors, stalls included | (reported) | 20.3 cycles | R03 (bench `workload`) | `5879919` |
| overlap of accumulation and search (power window) | non-zero | 1,459 cycles | R03 (bench `workload`) | `5879919` |
| setup, `func`, SS, `maia_quad` | slack >= 0 | +105.8 ps after placement (ideal clocks) | R01 | `cfd6110` |
| setup, `func`, SS, `maia_bisr` | slack >= 0 | +24.2 ps after placement with the stitched partition's views (ideal clocks); +101.6 ps before stitching | R04, R02 | `171f659`, `cfd6110` |
| setup and hold in every mode at SS and FF, `maia_quad` | met | met in sign-off's slack check (54 of 54) on the routed partition; its whole run fails elsewhere | R05 | `afb0146` |
| setup and hold in every mode at SS and FF, `maia_bisr` | met | not run (no clock tree yet) | | |
| SLVT share of cells | at most 32% per level | partition 13.8%, top 13.0% after placement | R01, R02 | `cfd6110` |
| static IR at 1.25x peak functional power | 3% (1.9% top, 0.5% partition) | not run | | |
| static IR at 1.25x shift power | 3% | not run | | |
| hold buffers, `maia_quad` | under 8% of cell area | 1.78% after routing (flow report) | R05 | `afb0146` |
| hold buffers, `maia_bisr` | under 8% of cell area | not run | | |
| cells, `maia_quad` (estimate 25,000) | at most 50,000 | 30,155 at first synthesis (29,556 placed) | R01 | `cfd6110` |
| cells, `maia_bisr` (estimate 15,000) | at most 30,000 | 15,967 at first synthesis (15,856 placed) | R02 | `cfd6110` |

The partition is 21% over its cell estimate. The column tallies (two 9-bit
counters for each of 128 columns) are about 45% of it. `CAND_LINES` moves the
top by only 218 cells over its accepted range (15,782 cells at 12, 15,967 at 16,
16,000 at 24), because the table is a list of column numbers and the search
logic does not grow with it. We keep the planned 16: 12 would be 185 cells
nearer the estimate but repairs fewer sectors.

## Open items

No whole `signoff run` has been made yet, so `signoff/pending` lists nothing;
the runs so far are `--only lock,design,bench,mutants` and `--early`, which
pass at both levels. What is known to be open:

- The partition has been through clock tree and routing once (R05). Its
  `signoff run --only timing,layout` failed parasitics, power, ir, electrical
  and clocks (port skew 88.7 ps against 50 ps); three causes are fixed in the
  scripts and not rerun. DRC (on 44 of 216 windows) and LVS pass on it;
  structure and crossings stop on the same name clash as power.
- The top has no clock tree, routing, GDS or hand-off views yet; no IR map
  exists; no whole `signoff run` has been made at either level.
- Five `scan_in` ports of the top drive up to 60 ps over the slew limit after
  placement (R04); port buffers come in the clock tree stage.
- Own scripts that the sign-off needs and that do not exist yet: flat timing
  across both levels, the four-state reset check in Icarus, static IR for both
  workloads, SLVT share and hold-buffer area as scripts (the figures above come
  from run reports), clock-pin slew if the SDC limits it.
- Gate-level simulation and coverage are not part of CI yet (coverage was 99.3%
  of lines and 98.2% of branches in one run of `signoff --only coverage`).
- The saturated variant of finding 18 of the design review is a conservative
  verdict: three columns failing together over 20 rows with two spare columns
  give `NO_REPAIR` although a repair exists. The model test keeps it visible.
- Mutants that the bench does not catch, with the bars met: three at the top
  and two in the partition, none of which changes an output that the bench can
  see by our reading.
- A table of 24 lines has only been searched in a unit run of the allocator,
  since the bench cannot set `CAND_LINES`.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
a run that ends in SIGNOFF PASS at every level, with the project's own scripts
passing, signs the design off. It also needs OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator,
KLayout and Python 3.11 with pytest (installed by `.ci/run`).

## Test command

    make test

This is what CI runs: the model's unit tests, `signoff run --only
lock,design,bench,mutants` at both levels, the flow of `maia_quad` through
placement (with its stage gate) and scan stitching, the partition's abstract,
the top's synthesis, `signoff run --early` on both levels, the floorplan check
and the flow's own tests. It takes about 15 minutes on 15 cores.

`make place`, `make route-quad` and `make scan-sim-quad` (or `-bisr`) run the
longer stages outside CI, each level's databases under `build/flow/`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench of `maia_bisr`; `tb/models/` the macro models |
| `model/` | Python reference model, exhaustive repair search, case generator |
| `tests/` | generated cases (`tests/cases/`), model and flow tests |
| `constraints/` | SDC of both levels in `func`, `capture` and `shift` |
| `flow/` | ORFS settings and our own Tcl stages; the north pin order |
| `scripts/` | pin-order generator, floorplan check |
| `signoff/` | sign-off configuration; the limits files are the specification's |
| `runs/` | run table and records |
