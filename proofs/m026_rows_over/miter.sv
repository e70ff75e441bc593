// Column tally against its mutant 26: the mask and the must-repair column
// count agree after every evaluation that starts with no more must-repair rows
// than spare rows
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

  // Evaluation monitor: rows over at the start, done since the start, and
  // mask shifts since the start
  logic       first = 1'b1;
  logic       over_q;
  logic       finished_q = 1'b0;
  logic       base_equal_q = 1'b1;
  logic [4:0] shifts_q = 5'd0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (start) begin
      over_q       <= must_rows > {5'd0, spare_rows};
      finished_q   <= 1'b0;
      base_equal_q <= gold_mask == gate_mask;
      shifts_q     <= 5'd0;
    end else if (!first) begin
      if (gold_done)
        finished_q <= 1'b1;
      if (gold.e3_q && shifts_q != 5'd16)
        shifts_q <= shifts_q + 5'd1;
    end
  end

  // Same power-up state, then reset
  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (over_q == gold.rows_neg_q);
      `include "start.svh"
    end
  end

  // An evaluation starts only when the last one has ended
  always_comb begin
    if (!first && start)
      assume (!gold.run_q && !gold.e2_q && !gold.e3_q);
  end

  // Outputs
  always_comb begin
    assert (gold_done == gate_done);
    if (finished_q && !over_q) begin
      assert (gold_mask == gate_mask);
      assert (gold_must_cols == gate_must_cols);
    end
  end

  // Lemmas
  always_comb begin
    `include "state.svh"
    assert (over_q == gold.rows_neg_q);
    if (!first && gold.run_q)
      assert (shifts_q == (gold.step_q >= 4'd2 ? {1'b0, gold.step_q - 4'd2} : 5'd0));
    if (!first && !gold.run_q && gold.e2_q)
      assert (gold.e3_q && shifts_q == 5'd14);
    if (!first && !gold.run_q && !gold.e2_q && gold.e3_q)
      assert (shifts_q == 5'd15);
    if (finished_q)
      assert (shifts_q == 5'd16 && !gold.run_q && !gold.e2_q && !gold.e3_q);
    if (!over_q) begin
      assert (gold.rows_neg_q == gate.rows_neg_q);
      assert (gold.must_cols_q == gate.must_cols_q);
      if (gold.e3_q)
        assert (gold.result_q == gate.result_q);
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_lane
    for (genvar i = 0; i < 16; i++) begin : g_bit
      always_comb begin
        if (i + 32'(shifts_q) >= 16 ? !over_q : base_equal_q)
          assert (gold.g_lane[l].mask_q[i] == gate.g_lane[l].mask_q[i]);
      end
    end
  end

endmodule
