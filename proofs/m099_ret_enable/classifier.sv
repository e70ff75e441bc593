// Two copies of the original classifier whose retention read data differ
// outside the cycles in which stage 1 holds a sweep row: every output agrees
module classifier (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] rd_cnt0,
  input  logic [127:0] rd_cnt1,
  input  logic [127:0] rd_cnt2,
  input  logic [127:0] rd_cnt3,
  input  logic [127:0] rd_ret_gold,
  input  logic [127:0] rd_ret_gate,
  input  logic         rd_issue,
  input  logic         rd_sweep2,
  input  logic         open,
  input  logic         clear,
  input  logic         eval_start,
  input  logic [3:0]   thr_hard,
  input  logic [3:0]   thr_soft,
  input  logic [2:0]   fail_classes,
  input  logic [2:0]   ecc_classes,
  input  logic [3:0]   spare_rows,
  input  logic [3:0]   spare_cols,
  input  logic [8:0]   ecc_budget
);

  logic         gold_pipe_busy;
  logic         gate_pipe_busy;
  logic         gold_eval_done;
  logic         gate_eval_done;
  logic         gold_push;
  logic         gate_push;
  logic [56:0]  gold_push_data;
  logic [56:0]  gate_push_data;
  logic [8:0]   gold_must_rows;
  logic [8:0]   gate_must_rows;
  logic [127:0] gold_must_mask;
  logic [127:0] gate_must_mask;
  logic [7:0]   gold_must_cols;
  logic [7:0]   gate_must_cols;
  logic [15:0]  gold_sec_hard;
  logic [15:0]  gate_sec_hard;
  logic [15:0]  gold_sec_soft;
  logic [15:0]  gate_sec_soft;
  logic [15:0]  gold_sec_marg;
  logic [15:0]  gate_sec_marg;

  maia_quad_classifier gold (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_enable  (1'b0),
    .rd_cnt0      (rd_cnt0),
    .rd_cnt1      (rd_cnt1),
    .rd_cnt2      (rd_cnt2),
    .rd_cnt3      (rd_cnt3),
    .rd_ret       (rd_ret_gold),
    .rd_issue     (rd_issue),
    .rd_sweep2    (rd_sweep2),
    .open         (open),
    .clear        (clear),
    .eval_start   (eval_start),
    .pipe_busy    (gold_pipe_busy),
    .eval_done    (gold_eval_done),
    .thr_hard     (thr_hard),
    .thr_soft     (thr_soft),
    .fail_classes (fail_classes),
    .ecc_classes  (ecc_classes),
    .spare_rows   (spare_rows),
    .spare_cols   (spare_cols),
    .ecc_budget   (ecc_budget),
    .push         (gold_push),
    .push_data    (gold_push_data),
    .must_rows    (gold_must_rows),
    .must_mask    (gold_must_mask),
    .must_cols    (gold_must_cols),
    .sec_hard     (gold_sec_hard),
    .sec_soft     (gold_sec_soft),
    .sec_marg     (gold_sec_marg)
  );

  maia_quad_classifier gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_enable  (1'b0),
    .rd_cnt0      (rd_cnt0),
    .rd_cnt1      (rd_cnt1),
    .rd_cnt2      (rd_cnt2),
    .rd_cnt3      (rd_cnt3),
    .rd_ret       (rd_ret_gate),
    .rd_issue     (rd_issue),
    .rd_sweep2    (rd_sweep2),
    .open         (open),
    .clear        (clear),
    .eval_start   (eval_start),
    .pipe_busy    (gate_pipe_busy),
    .eval_done    (gate_eval_done),
    .thr_hard     (thr_hard),
    .thr_soft     (thr_soft),
    .fail_classes (fail_classes),
    .ecc_classes  (ecc_classes),
    .spare_rows   (spare_rows),
    .spare_cols   (spare_cols),
    .ecc_budget   (ecc_budget),
    .push         (gate_push),
    .push_data    (gate_push_data),
    .must_rows    (gate_must_rows),
    .must_mask    (gate_must_mask),
    .must_cols    (gate_must_cols),
    .sec_hard     (gate_sec_hard),
    .sec_soft     (gate_sec_soft),
    .sec_marg     (gate_sec_marg)
  );

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // Same power-up state, then reset
  always_comb begin
    if (first) begin
      assume (!rst_n);
      `include "classifier_start.svh"
    end
  end

  // The retention read data agree while stage 1 holds a sweep row
  always_comb begin
    if (gold.v_q[1])
      assume (rd_ret_gold == rd_ret_gate);
  end

  // Outputs
  always_comb begin
    assert (gold_pipe_busy == gate_pipe_busy);
    assert (gold_eval_done == gate_eval_done);
    assert (gold_push == gate_push);
    if (gold_push)
      assert (gold_push_data == gate_push_data);
    assert (gold_must_rows == gate_must_rows);
    assert (gold_must_mask == gate_must_mask);
    assert (gold_must_cols == gate_must_cols);
    assert (gold_sec_hard == gate_sec_hard);
    assert (gold_sec_soft == gate_sec_soft);
    assert (gold_sec_marg == gate_sec_marg);
  end

  // Lemmas: the registers out of the row pipeline agree, and each pipeline
  // stage agrees while it holds a sweep row
  always_comb begin
    `include "classifier_state.svh"
    if (gold.v_q[2])
      assert (gold.u_classify.cls == gate.u_classify.cls && gold.u_classify.fail == gate.u_classify.fail);
    if (gold.v_q[3]) begin
      assert (gold.th_q == gate.th_q && gold.te_q == gate.te_q);
      assert (gold.u_counts.grp_q == gate.u_counts.grp_q && gold.u_counts.limit_q == gate.u_counts.limit_q);
    end
    if (gold.v_q[4]) begin
      assert (gold.th2_q == gate.th2_q && gold.te2_q == gate.te2_q);
      assert (gold.u_counts.must_q == gate.u_counts.must_q && gold.u_counts.hard_q == gate.u_counts.hard_q);
      assert (gold.u_counts.soft_q == gate.u_counts.soft_q && gold.u_counts.marg_q == gate.u_counts.marg_q);
      assert (gold.u_word0.field_q == gate.u_word0.field_q && gold.u_word1.field_q == gate.u_word1.field_q);
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_byte
    always_comb begin
      if (gold.v_q[3]) begin
        assert (gold.u_word0.b_count_q[k] == gate.u_word0.b_count_q[k] && gold.u_word1.b_count_q[k] == gate.u_word1.b_count_q[k]);
        assert (gold.u_word0.b_pos1_q[k] == gate.u_word0.b_pos1_q[k] && gold.u_word1.b_pos1_q[k] == gate.u_word1.b_pos1_q[k]);
        assert (gold.u_word0.b_elig1_q[k] == gate.u_word0.b_elig1_q[k] && gold.u_word1.b_elig1_q[k] == gate.u_word1.b_elig1_q[k]);
        assert (gold.u_word0.b_pos2_q[k] == gate.u_word0.b_pos2_q[k] && gold.u_word1.b_pos2_q[k] == gate.u_word1.b_pos2_q[k]);
        assert (gold.u_word0.b_elig2_q[k] == gate.u_word0.b_elig2_q[k] && gold.u_word1.b_elig2_q[k] == gate.u_word1.b_elig2_q[k]);
      end
    end
  end

endmodule
