# Maia-BISR

Maia-BISR is the fail-bitmap and spare-allocation engine of an eMRAM self-repair
controller, in ASAP7 at 1.0 GHz. Four hardened `maia_quad` partitions (five
256x128 macros each) count write fails per cell over several trials, keep a
retention bitmap and classify every cell. The `maia_bisr` top (four 256x64
summary macros and a 128x64 record buffer) allocates spare rows, spare columns
and single-bit ECC jointly and sends a repair record with a CRC-16 to the fuse
controller.

![maia_bisr routed](runs/R08_bisr_route.png)

The design is **not signed off**. Both levels are routed to GDS, with the partition's
routed layout inside the top's. The partition's whole sign-off run ends
SIGNOFF OPEN, with port skew as its one open check (R09). The top's whole run
ends SIGNOFF FAIL with 21 checks passed: hold in three modes, the fail-vector
ports wired straight to the partitions, three slews, VDD drop, 36 DRC markers
and two configuration entries added after the run are the misses, each listed
below with its cause. Two of our own checks fail (flat timing and static IR
at the functional peak).

## Targets

Each figure names the run that made it (records in [runs/](runs/README.rst)).
Figures that rest on the macros' typical-only timing views, or on RTL activity
instead of a gate-level run, are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| vector interval while accumulating | at most 2 cycles | 2.0 | R03 (bench `workload`) | `5879919` |
| search cycles per table line | at most 256 | 256 | R03 (bench `workload`) | `5879919` |
| setup and hold, every mode, SS and FF, `maia_quad` | met | met: setup +63.5 ps, hold +1.4 ps in sign-off (54 of 54 items) | R09, R07 | `3ac1fc5` |
| setup and hold, every mode, SS and FF, `maia_bisr` | met | setup met in every mode; hold misses: -30.7 ps at FF in func (35 endpoints from a partition), -383 ps in capture and shift (`reg_clk` chain); pending | R09, R08 | `b9bea17` |
| flat timing across both levels | met | setup met; hold -42.7 ps (func, FF) and -41.2 ps (capture) across the boundary; pending | R09 | `b9bea17` |
| port skew, `maia_quad` | within 50 ps of the mean | 93.3 ps (SS), pending | R09 | `3ac1fc5` |
| port skew, `maia_bisr` | within 50 ps of the mean | pass (sign-off `clocks`, 36 of 36) | R09 | `b9bea17` |
| SLVT share of cells | at most 32% per level | partition 13.05%, top 11.56% | R09 (`cell_mix.py`) | `b9bea17` |
| hold buffers | under 8% of cell area | partition 1.74%, top 5.70% | R09 (`cell_mix.py`) | `b9bea17` |
| static IR at 1.25x peak functional power | 3% per rail, both levels together | VDD 3.27%, VSS 3.93% (estimate); pending | R09 (`ir_drop.py`) | `b9bea17` |
| static IR at 1.25x shift power | 3% per rail, both levels together | pass: VDD and VSS 1.44% (9.1 mV) | R09 (`ir_drop.py`) | `b9bea17` |
| static IR at the workload's power (sign-off) | 0.5% partition, 1.9% top | partition pass; top VSS pass, VDD 2.67% (18.7 mV at the record buffer); pending | R09 | `b9bea17` |
| DRC and LVS | clean | partition pass; top LVS pass, DRC 36 M4 spacing markers (274 of 1,368 windows); pending | R09 | `b9bea17` |
| scan chains shift and capture | every chain | partition pass (routed, 1,283 cycles); top pass (routed, 40 chains, 2,217 cycles) | R09 (`scan_sim.py`) | `b9bea17` |
| no control output unknown after reset | every control output | pass at both levels on RTL; partition netlist pass; top netlist pass | R09 (`reset_check.py`) | `b9bea17` |
| coverage over all runs | 90% of lines and branches | pass (signoff `coverage`, in CI) | R09 | `3ac1fc5` |
| cells, `maia_quad` (estimate 25,000) | at most 50,000 | 30,155 at synthesis, 31,500 routed | R01, R07 | `cfd6110`, `ee78b43` |
| cells, `maia_bisr` (estimate 15,000) | at most 30,000 | 15,967 at synthesis, 18,549 routed | R02, R08 | `cfd6110`, `b9bea17` |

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
figure and cause:

- `maia_quad:clocks:port_skew/func/*`: 93.3 ps at SS, 83.1 at TT, 77.4 at FF against 50 ps (83 of 274 port registers over, R07): the tree builder hangs the south-edge clusters of port registers (u_settings.cfg_q, u_tx.sum_data, rst_q) on branch points 60 to 85 um away; moving them to higher tree nets was tried and rejected (R06)
- `maia_bisr:parasitics:*`: 560 of 19,448 loaded nets without parasitics (R09): the fail-vector ports lie on their partitions' pins and connect by the overlap of the two shapes, with no wire to extract
- `maia_bisr:electrical:port_buffers`: 560 ports meet a partition pin with no buffer (R09): the same fail-vector ports; a buffer could only be placed beyond the partition and its wire crossed the partition (83,837 overflow, R08), and each partition buffers these pins inside
- `maia_bisr:electrical:slew/*`: 3 pins over the 320 ps limit at SS, worst _20342_/A1 at 346.8 ps (R09): left by repair at global route; an ECO resize is the next step
- `maia_bisr:slack:hold/func/*`: -30.7 ps at FF on u_quad3/sum_data[59] into u_receiver3 (35 endpoints), -2.1 ps at SS (R09): the flow read the partition's slow view at its fast corner too, so it never repaired these; fixed in the scripts next
- `maia_bisr:slack:hold/capture/*`: -383 ps at SS from u_reg_port.ack_idle_q into u_ack_sync (219 endpoints, R09): in the test modes both sides run on shift_ph0, and the 22-buffer chain that aligns reg_clk with the core tree sits after the reg_clk mux, so it delays the test clock too; it belongs on the mux's functional input
- `maia_bisr:slack:hold/shift/*`: -383 ps at SS, same cause as in capture (184 endpoints, R09)
- `maia_bisr:crossings:unlisted/func`: 64 register-port and reset crossings had no entry in the whole run (R09); the entries are now in signoff/maia_bisr.toml and a run of crossings alone passes 11 of 11
- `maia_bisr:structure:unread_input`: 15 write-data bits outside every register field were not listed in the whole run (R09); they are now allowed, and a run of structure alone passes 7 of 7
- `flat_timing`: hold misses across the boundary (R09): -42.7 ps at FF from u_quad3 sum_data into u_receiver3, -41.2 ps in capture at the fail-vector inputs of u_quad0; the script also fails on 15 unloaded write-data nets and 560 fail-vector nets that it reads as partly annotated
- `maia_bisr:drc:rule/M4.S.2`: 36 M4 spacing markers on 274 of 1,368 windows, first at (393.66, 56.77) um just above the partitions' south edge (R09), not yet examined
- `maia_bisr:levels:maia_quad`: the partition's own whole run is OPEN (port skew), so the top is open at this check (R09)
- `maia_bisr:ir:drop/VDD`: 2.67% against 1.9% at the workload's power, 18.7 mV at the record buffer's macro (R09): the south strip has no VDD M8 strap below 49 um, so its current reaches M9 through the partitions' straps; straps over the strip are the next step
- `ir_drop_func`: VDD 3.27% and VSS 3.93% of 0.63 V at 1.25 times the functional peak, against 3% (R09, estimate from RTL activity): the top's drop is 17.0 mV VDD and 22.7 mV VSS, worst in the south strip, which has no M8 strap below 49 um

Also open, by our reading of the runs:

- The saturated variant of finding 18 of the design review is a conservative
  verdict (`NO_REPAIR` for three columns failing together over 20 rows with two
  spare columns, although a repair exists). The model test keeps it visible.
- Columns of eligible singles are never spared to relieve ECC (10 of 300 random
  model sectors repair less well than the exhaustive search).
- Mutants that the bench does not catch, with the bars met: three at the top
  and two in the partition, none of which changes an output that the bench can
  see by our reading.
- A table of 24 lines has only been searched in a unit run of the allocator.
- The static IR for `func` uses RTL register activity of the overlap window on
  the netlists' registers, since a gate-level run of both netlists did not fit
  (`doc/power.rst`); it is an estimate.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
a run that ends in SIGNOFF PASS at every level, with the project's own scripts
passing, signs the design off. It also needs OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout and Python 3.11 with pytest (installed by `.ci/run`).

## Test command

    make test

This is what CI runs: `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the flow of `maia_quad` through placement (with its stage
gate) and scan stitching, the partition's abstract, the top's synthesis,
`signoff run --early` on both levels, the floorplan check, and then the
model's tests and the tests of our own checks. It takes about 20 minutes on 15
cores.

`make signoff` rebuilds both levels from a clean checkout to GDS (about three
hours on 6 threads), runs `signoff run` on `maia_quad` and then on
`maia_bisr`, and then our own checks: the scan shift simulation of both routed
levels, the four-state reset check, flat timing, SLVT share and hold-buffer
area, and static IR for both workloads with IR maps under `build/ir/`. Each
stage keeps its database under `build/flow/LEVEL/` and is rebuilt only when
the content of its inputs changes. The hand-off views are in
`build/flow/maia_quad/final/` (LEF, Liberty at SS, TT and FF) with
`11_final.gds`, `11_final.v` and the SPEF of each level.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, power and IR |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench of `maia_bisr`, the reset check's bench; `tb/models/` the macro models |
| `model/` | Python reference model, exhaustive repair search, case generator |
| `tests/` | generated cases (`tests/cases/`), model tests and tests of our own checks |
| `constraints/` | SDC of both levels in `func`, `capture` and `shift` |
| `flow/` | ORFS settings and our own Tcl stages; the north pin order |
| `scripts/` | pin order, floorplan check, scan simulation, reset check, flat timing, cell mix, IR drop, bump points |
| `signoff/` | sign-off configuration and pending list; the limits files are the specification's |
| `runs/` | run table and records |
