// Column tally against its mutant 97, under the partition's guarantees
module miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         upd,
  input  logic         row_ok,
  input  logic [127:0] fail_hard,
  input  logic [127:0] fail_ecc,
  input  logic         clear,
  input  logic         start,
  input  logic [3:0]   spare_rows,
  input  logic [8:0]   must_rows,
  input  logic [8:0]   ecc_budget
);

  logic         gold_done;
  logic         gate_done;
  logic [127:0] gold_mask;
  logic [127:0] gate_mask;
  logic [7:0]   gold_must_cols;
  logic [7:0]   gate_must_cols;

  maia_quad_column_tally gold (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (1'b0),
    .upd         (upd),
    .row_ok      (row_ok),
    .fail_hard   (fail_hard),
    .fail_ecc    (fail_ecc),
    .clear       (clear),
    .start       (start),
    .spare_rows  (spare_rows),
    .must_rows   (must_rows),
    .ecc_budget  (ecc_budget),
    .done        (gold_done),
    .mask        (gold_mask),
    .must_cols   (gold_must_cols)
  );

  gate_maia_quad_column_tally gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (1'b0),
    .upd         (upd),
    .row_ok      (row_ok),
    .fail_hard   (fail_hard),
    .fail_ecc    (fail_ecc),
    .clear       (clear),
    .start       (start),
    .spare_rows  (spare_rows),
    .must_rows   (must_rows),
    .ecc_budget  (ecc_budget),
    .done        (gate_done),
    .mask        (gate_mask),
    .must_cols   (gate_must_cols)
  );

  logic       first = 1'b1;
  logic [3:0] spare_rows_last;
  logic [8:0] must_rows_last;

  always_ff @(posedge clk) begin
    first           <= 1'b0;
    spare_rows_last <= spare_rows;
    must_rows_last  <= must_rows;
  end

  // Same power-up state, then reset
  always_comb begin
    if (first) begin
      assume (!rst_n);
      `include "start.svh"
    end
  end

  // The settings and the must-repair row count hold while the tallies shift
  always_comb begin
    if (!first && gold.run_q)
      assume (spare_rows == spare_rows_last && must_rows == must_rows_last);
  end

  // Outputs
  always_comb begin
    assert (gold_done == gate_done);
    assert (gold_mask == gate_mask);
    assert (gold_must_cols == gate_must_cols);
  end

  // Lemmas: every other register agrees, and rows_left_q and result_q agree
  // while they are read
  always_comb begin
    `include "state.svh"
    if (gold.run_q || gold.e2_q)
      assert (gold.rows_left_q == gate.rows_left_q);
    if (gold.e3_q)
      assert (gold.result_q == gate.result_q);
  end

endmodule
