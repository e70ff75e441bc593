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
floorplan. Scan stitching, the clock trees, routing and the whole sign-off run
are the next work.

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
| setup, `func`, SS, `maia_bisr` | slack >= 0 | +101.6 ps after placement (ideal clocks) | R02 | `cfd6110` |
| setup and hold in every mode at SS and FF | met | not run (no clock tree yet) | | |
| SLVT share of cells | at most 32% per level | partition 13.8%, top 13.0% after placement | R01, R02 | `cfd6110` |
| static IR at 1.25x peak functional power | 3% (1.9% top, 0.5% partition) | not run | | |
| static IR at 1.25x shift power | 3% | not run | | |
| hold buffers | under 8% of cell area | not run (no hold repair yet) | | |
| cells, `maia_quad` (estimate 25,000) | at most 50,000 | 30,155 at first synthesis (29,556 placed) | R01 | `cfd6110` |
| cells, `maia_bisr` (estimate 15,000) | at most 30,000 | 15,967 at first synthesis (15,856 placed) | R02 | `cfd6110` |

The partition is 21% over its cell estimate. The column tallies (two 9-bit
counters for each of 128 columns) are about 45% of it. `CAND_LINES` moves the
top by only 218 cells over its accepted range (15,782 cells at 12, 15,967 at 16,
16,000 at 24), because the table is a list of column numbers and the search
logic does not grow with it. We keep the planned 16: 12 would be 185 cells
nearer the estimate but repairs fewer sectors.

## Open items

These are listed in `signoff/pending` and in the design review
(`doc/design_review.rst`) until a run closes them.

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
placement with its stage gate, the partition's abstract, the top's synthesis,
`signoff run --early` on both levels, the floorplan check and the flow's own
tests.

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
