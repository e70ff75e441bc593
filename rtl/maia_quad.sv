// maia_quad: the fail-bitmap partition of Maia-BISR, hardened once and placed
// four times. See doc/specification.rst, "Partition operation", and
// doc/interface.rst, "Partition ports" and "Summary link".
//
// Units:
//   u_ingress   fail-vector registers, slot sequencer, fv_ready
//   u_settings  cfg_* registers and the settings sampled when a sector opens
//   u_clear     clear of the five macros after reset
//   u_control   phases, macro operations, stat_sector and stat_state
//   u_cnt0..3   count macros and their count loops
//   u_ret       retention macro and its loop
//   u_class     the two sweeps: classes, tallies, must-repair lines, summaries
//   u_tx        summary link
module maia_quad (
  input  logic         fv_valid,
  output logic         fv_ready,
  input  logic         fv_kind,
  input  logic         fv_last,
  input  logic [7:0]   fv_row,
  input  logic [127:0] fv_bits,
  output logic         sum_valid,
  input  logic         sum_ready,
  output logic [63:0]  sum_data,
  input  logic         cfg_hold,
  input  logic [3:0]   cfg_trials,
  input  logic [3:0]   cfg_thr_hard,
  input  logic [3:0]   cfg_thr_soft,
  input  logic [2:0]   cfg_fail_classes,
  input  logic [2:0]   cfg_ecc_classes,
  input  logic [3:0]   cfg_spare_rows,
  input  logic [3:0]   cfg_spare_cols,
  input  logic [8:0]   cfg_ecc_budget,
  output logic [15:0]  stat_sector,
  output logic [1:0]   stat_state,
  input  logic         clk,
  input  logic         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,   // unused in the RTL
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,     // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic         rst_q;

  // settings
  logic         hold;
  logic [3:0]   trials;
  logic [3:0]   thr_hard;
  logic [3:0]   thr_soft;
  logic [2:0]   fail_classes;
  logic [2:0]   ecc_classes;
  logic [3:0]   spare_rows;
  logic [3:0]   spare_cols;
  logic [8:0]   ecc_budget;

  // ingress
  logic         take;
  logic         take_kind;
  logic [7:0]   take_row;
  logic [127:0] take_bits;
  logic         acc_done;

  // control
  logic         clr_active;
  logic [7:0]   clr_addr;
  logic         open;
  logic         eval_start;
  logic         eval_done;
  logic         hdr_start;
  logic         sw2_issue;
  logic         pipe_busy;
  logic         tx_empty;
  logic         credit_ok;
  logic         op_cnt_en;
  logic         op_ret_en;
  logic         op_we;
  logic         op_keep;
  logic [7:0]   op_addr;
  logic         rd_issue;
  logic         rd_sweep2;

  // macro read data
  logic [127:0] rd_cnt [4];
  logic [127:0] rd_ret;

  // classifier results
  logic         push;
  logic [56:0]  push_data;
  logic [8:0]   must_rows;
  logic [127:0] must_mask;
  logic [7:0]   must_cols;
  logic [15:0]  sec_hard;
  logic [15:0]  sec_soft;
  logic [15:0]  sec_marg;
  logic [63:0]  hdr0;
  logic [63:0]  hdr1;
  logic [63:0]  hdr2;
  logic [63:0]  hdr3;

  // rst_n comes registered from the top; it is registered once more here
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  maia_quad_settings u_settings (
    .clk              (clk),
    .rst_n            (rst_q),
    .scan_enable      (scan_enable),
    .cfg_hold         (cfg_hold),
    .cfg_trials       (cfg_trials),
    .cfg_thr_hard     (cfg_thr_hard),
    .cfg_thr_soft     (cfg_thr_soft),
    .cfg_fail_classes (cfg_fail_classes),
    .cfg_ecc_classes  (cfg_ecc_classes),
    .cfg_spare_rows   (cfg_spare_rows),
    .cfg_spare_cols   (cfg_spare_cols),
    .cfg_ecc_budget   (cfg_ecc_budget),
    .open             (open),
    .hold             (hold),
    .trials           (trials),
    .thr_hard         (thr_hard),
    .thr_soft         (thr_soft),
    .fail_classes     (fail_classes),
    .ecc_classes      (ecc_classes),
    .spare_rows       (spare_rows),
    .spare_cols       (spare_cols),
    .ecc_budget       (ecc_budget)
  );

  maia_quad_ingress u_ingress (
    .clk       (clk),
    .rst_n     (rst_q),
    .fv_valid  (fv_valid),
    .fv_ready  (fv_ready),
    .fv_kind   (fv_kind),
    .fv_last   (fv_last),
    .fv_row    (fv_row),
    .fv_bits   (fv_bits),
    .open      (open),
    .trials    (trials),
    .take      (take),
    .take_kind (take_kind),
    .take_row  (take_row),
    .take_bits (take_bits),
    .acc_done  (acc_done)
  );

  maia_quad_macro_clear u_clear (
    .clk    (clk),
    .rst_n  (rst_q),
    .active (clr_active),
    .addr   (clr_addr)
  );

  maia_quad_control u_control (
    .clk         (clk),
    .rst_n       (rst_q),
    .clr_active  (clr_active),
    .clr_addr    (clr_addr),
    .hold        (hold),
    .take        (take),
    .take_kind   (take_kind),
    .take_row    (take_row),
    .acc_done    (acc_done),
    .pipe_busy   (pipe_busy),
    .eval_done   (eval_done),
    .tx_empty    (tx_empty),
    .credit_ok   (credit_ok),
    .open        (open),
    .eval_start  (eval_start),
    .hdr_start   (hdr_start),
    .sw2_issue   (sw2_issue),
    .op_cnt_en   (op_cnt_en),
    .op_ret_en   (op_ret_en),
    .op_we       (op_we),
    .op_keep     (op_keep),
    .op_addr     (op_addr),
    .rd_issue    (rd_issue),
    .rd_sweep2   (rd_sweep2),
    .stat_sector (stat_sector),
    .stat_state  (stat_state)
  );

  // Count macro m takes the failing bits of columns 4j+m of a write-trial vector
  for (genvar m = 0; m < 4; m++) begin : g_cnt
    logic [31:0] vec_bits;

    for (genvar j = 0; j < 32; j++) begin : g_bit
      assign vec_bits[j] = take_bits[4*j + m];
    end

    maia_quad_count_slice u_slice (
      .clk      (clk),
      .rst_n    (rst_q),
      .op_en    (op_cnt_en),
      .op_we    (op_we),
      .op_keep  (op_keep),
      .op_addr  (op_addr),
      .vec_load (take & ~take_kind),
      .vec_bits (vec_bits),
      .rd_data  (rd_cnt[m])
    );
  end

  maia_quad_retention_slice u_ret (
    .clk      (clk),
    .rst_n    (rst_q),
    .op_en    (op_ret_en),
    .op_we    (op_we),
    .op_keep  (op_keep),
    .op_addr  (op_addr),
    .vec_load (take & take_kind),
    .vec_bits (take_bits),
    .rd_data  (rd_ret)
  );

  maia_quad_classifier u_class (
    .clk          (clk),
    .rst_n        (rst_q),
    .scan_enable  (scan_enable),
    .rd_cnt0      (rd_cnt[0]),
    .rd_cnt1      (rd_cnt[1]),
    .rd_cnt2      (rd_cnt[2]),
    .rd_cnt3      (rd_cnt[3]),
    .rd_ret       (rd_ret),
    .rd_issue     (rd_issue),
    .rd_sweep2    (rd_sweep2),
    .open         (open),
    .clear        (clr_active),
    .eval_start   (eval_start),
    .pipe_busy    (pipe_busy),
    .eval_done    (eval_done),
    .thr_hard     (thr_hard),
    .thr_soft     (thr_soft),
    .fail_classes (fail_classes),
    .ecc_classes  (ecc_classes),
    .spare_rows   (spare_rows),
    .spare_cols   (spare_cols),
    .ecc_budget   (ecc_budget),
    .push         (push),
    .push_data    (push_data),
    .must_rows    (must_rows),
    .must_mask    (must_mask),
    .must_cols    (must_cols),
    .sec_hard     (sec_hard),
    .sec_soft     (sec_soft),
    .sec_marg     (sec_marg)
  );

  // Header words H0 to H3
  assign hdr0 = {4'hA, must_rows, ecc_budget, spare_cols, spare_rows, ecc_classes, fail_classes,
                 thr_soft, thr_hard, trials, stat_sector};
  assign hdr1 = must_mask[63:0];
  assign hdr2 = must_mask[127:64];
  assign hdr3 = {8'd0, must_cols, sec_marg, sec_soft, sec_hard};

  maia_quad_summary_tx u_tx (
    .clk       (clk),
    .rst_n     (rst_q),
    .push      (push),
    .push_data (push_data),
    .issue     (sw2_issue),
    .credit_ok (credit_ok),
    .hdr_start (hdr_start),
    .hdr0      (hdr0),
    .hdr1      (hdr1),
    .hdr2      (hdr2),
    .hdr3      (hdr3),
    .empty     (tx_empty),
    .sum_valid (sum_valid),
    .sum_ready (sum_ready),
    .sum_data  (sum_data)
  );

  assign scan_out = 8'd0;

endmodule
