# Mutant proofs

The mutants check of the sign-off leaves five mutants that no test can catch
at the top's ports within the specified clocks. Each folder here shows by
formal proof that its mutant changes nothing that the ports of `maia_bisr`
can show. `proofs/run.sh` (or `make proofs` with `proofs/proofs.mk`
included) runs every folder, or the folders given as arguments, under
`build/proofs/` (`PROOF_BUILD` moves it) and writes one line per mutant to
`results.txt` there. A folder passes only if every one of its SBY jobs ends
PASS. A failed, undecided or timed-out job (`PROOF_TIMEOUT`, 1800 s by
default), a mutation that does not apply or a missing tool fails the run.

## How a proof is built

The runner copies `rtl/*.sv` into the build folder, renames every module
`gate_maia_*` and applies the folder's `mutation.sed` to one file, so the
mutated copy is made from the current RTL at every run. The miter
(`miter.sv`) instantiates the original module as `gold` and the copy as
`gate` and drives both with the same inputs. `lib/state_pairs.py` pairs every
register and memory word of the two instances, which gives the assumption
that both start from the same power-up state (`start.svh`) and lemmas that
they stay equal (`state.svh`). The registers that the mutant may change are
listed in `differs`, and the miter states when they must agree instead. The
lemmas make the equivalence provable by k-induction, and they are proved
along with it.

Every proof runs in func mode, with `test_mode` and `scan_enable` at 0, and
with reset in the first cycle. The clock gates are modelled by
`lib/icg_model.sv` (a latch open while the clock is low, and an AND), which
`formalff -declockgate` turns into clock enables.

A proof at a module's ports needs what the rest of the block guarantees. Each
such assumption is proved in its own job on the original RTL
(`partition.sby`, `control.sby`, `allocator.sby`, `port.sby`), with every
signal from outside that scope left free, or it is a plain connection of
`maia_bisr` that is quoted below.

## Results

| mutant | change | proof | assumptions and where they are proved |
| --- | --- | --- | --- |
| 26 | `must_rows[3]` stuck at 0 in the comparison for `rows_neg_q` of the column tally | `m026_rows_over` | The mask and the must-repair column count agree after every evaluation that starts with no more must-repair rows than spare rows (equivalence, tally). The tally starts only when idle, and the header words and the second sweep read the mask only after its evaluation, while H0 carries the row count and spare rows that the evaluation used (partition). With more must-repair rows than spare rows the allocator goes from CHECK to SPACE, HEADER and COMMIT and reads no summary (allocator). |
| 97 | `start` stuck at 1 in the load of `rows_left_q` of the column tally | `m097_rows_left` | Equal outputs if `spare_rows` and `must_rows` hold while the tally shifts (equivalence, tally); they do (partition). |
| 99 | `op_ret_en` stuck at 1 in `en_q` of the retention slice | `m099_ret_enable` | The retention macro holds the same rows, and its read data agree after every edge at which the original macro is enabled, when a write without the retention macro follows the read of the same row and a write that keeps the row follows its read slot (equivalence, slice with the macro model `tb/models/fakeram_256x128.sv`). The controller gives that slot pattern (control). The classifier's stage 1 takes a row only after such an edge (partition), and two classifiers whose retention data differ only outside those cycles have equal outputs (classifier). |
| 102 | `hold_count_q == HOLD_SAMPLE` inverted in the load of `apply_from_q` | `m102_apply_from` | Equal outputs if a partition's `stat_sector` changes only two cycles after it saw `cfg_hold` low or three cycles after the core reset, and accesses are at least 11 core cycles apart (equivalence, register file). The partition keeps the first rule at its ports (partition). The register port keeps accesses 11 cycles apart with `reg_clk` at most 100 MHz and of any phase, under the master of the interface description and the reset lengths of the specification (port). |
| 108 | `!rst_n \|\| !run` stuck at 0 in the load of `column` of the column finder | `m108_find_column` | None beyond reset: the allocator's outputs are equal (equivalence, allocator). |

The connections used without a proof are these. For 26, the allocator
decides ROWS_OVER before COLS_OVER in its verdict register and uses the
must-repair column count only through `cols_over_q` and `cols_left_q`, and a
receiver writes all 256 summaries of the next transfer before the allocator
reads that quadrant again. For 99, the retention read data go only to the
classifier. For 102, `cfg_hold` and `stat_sector` are plain wires between the
register file and the partitions, and each partition's reset is the core
reset one `clk` cycle later.
