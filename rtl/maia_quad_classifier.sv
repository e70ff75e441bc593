// maia_quad_classifier: the two sweeps over the rows of a sector.
//
// Pipeline, one row a cycle at most:
//   stage 0  the macros read the row (rd_issue was high the cycle before)
//   stage 1  read data -> class of every cell (row_classify)
//   stage 2  fails, eligible fails and classes -> group counts, byte summaries
//   stage 3  row counts, must-repair flag, word summaries
//   stage 4  first sweep: tallies, must-repair rows and sector counts;
//            second sweep: the row summary goes to the summary FIFO
// During the first sweep the must-repair mask still holds the previous
// sector's columns; that only affects the first sweep's summaries, which are
// not sent. The second sweep uses this sector's mask.
module maia_quad_classifier (
  input  logic         clk,
  input  logic         rst_n,       // registered reset, active low
  input  logic         scan_enable,
  // macro read data
  input  logic [127:0] rd_cnt0,
  input  logic [127:0] rd_cnt1,
  input  logic [127:0] rd_cnt2,
  input  logic [127:0] rd_cnt3,
  input  logic [127:0] rd_ret,
  // control
  input  logic         rd_issue,    // the macros read a sweep row in the next cycle
  input  logic         rd_sweep2,   // of the second sweep
  input  logic         open,        // a sector opens: clear the sector counts
  input  logic         clear,       // macro clear after reset: clear the tallies
  input  logic         eval_start,
  output logic         pipe_busy,
  output logic         eval_done,
  // settings of the sector
  input  logic [3:0]   thr_hard,
  input  logic [3:0]   thr_soft,
  input  logic [2:0]   fail_classes,
  input  logic [2:0]   ecc_classes,
  input  logic [3:0]   spare_rows,
  input  logic [3:0]   spare_cols,
  input  logic [8:0]   ecc_budget,
  // second sweep
  output logic         push,        // a row summary is ready
  output logic [56:0]  push_data,
  // header
  output logic [8:0]   must_rows,
  output logic [127:0] must_mask,
  output logic [7:0]   must_cols,
  output logic [15:0]  sec_hard,
  output logic [15:0]  sec_soft,
  output logic [15:0]  sec_marg
);

  // valid and sweep of each stage
  logic [4:0]   v_q;
  logic [4:0]   sw2_q;

  logic [255:0] cls;
  logic [3:0]   elig_lut;
  logic [127:0] c_fail;
  logic [127:0] c_elig;
  logic [127:0] c_hard;
  logic [127:0] c_soft;
  logic [127:0] c_marg;
  logic [127:0] m_fail;
  logic [127:0] th_q;
  logic [127:0] te_q;
  logic [127:0] th2_q;
  logic [127:0] te2_q;
  logic [15:0]  field0;
  logic [15:0]  field1;
  logic         must;
  logic [7:0]   r_hard;
  logic [7:0]   r_soft;
  logic [7:0]   r_marg;
  logic         upd;
  logic         cnt_clk;
  logic         cnt_en;
  logic [8:0]   must_rows_q;
  logic [15:0]  sec_hard_q;
  logic [15:0]  sec_soft_q;
  logic [15:0]  sec_marg_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v_q   <= 5'd0;
      sw2_q <= 5'd0;
    end else begin
      v_q   <= {v_q[3:0], rd_issue};
      sw2_q <= {sw2_q[3:0], rd_sweep2};
    end
  end

  assign pipe_busy = |v_q;

  // stage 1
  maia_quad_row_classify u_classify (
    .clk          (clk),
    .rd_cnt0      (rd_cnt0),
    .rd_cnt1      (rd_cnt1),
    .rd_cnt2      (rd_cnt2),
    .rd_cnt3      (rd_cnt3),
    .rd_ret       (rd_ret),
    .thr_hard     (thr_hard),
    .thr_soft     (thr_soft),
    .fail_classes (fail_classes),
    .cls          (cls),
    .fail         (c_fail)
  );

  // stage 2: decode the classes; eligible fails by the policy, indexed by class code
  assign elig_lut = {fail_classes & ecc_classes, 1'b0};

  for (genvar c = 0; c < 128; c++) begin : g_cell
    logic [1:0] code;

    assign code      = cls[2*c +: 2];
    assign c_elig[c] = elig_lut[code];
    assign c_hard[c] = (code == 2'd1);
    assign c_soft[c] = (code == 2'd2);
    assign c_marg[c] = (code == 2'd3);
  end

  assign m_fail = c_fail & ~must_mask;

  maia_quad_word_summary u_word0 (
    .clk   (clk),
    .fail  (m_fail[63:0]),
    .elig  (c_elig[63:0]),
    .field (field0)
  );

  maia_quad_word_summary u_word1 (
    .clk   (clk),
    .fail  (m_fail[127:64]),
    .elig  (c_elig[127:64]),
    .field (field1)
  );

  maia_quad_row_counts u_counts (
    .clk        (clk),
    .fail       (c_fail),
    .cell_hard  (c_hard),
    .cell_soft  (c_soft),
    .cell_marg  (c_marg),
    .elig_w0    (|c_elig[63:0]),
    .elig_w1    (|c_elig[127:64]),
    .spare_cols (spare_cols),
    .must       (must),
    .n_hard     (r_hard),
    .n_soft     (r_soft),
    .n_marg     (r_marg)
  );

  // tally increments, delayed to stage 4 where the row's flag is known
  always_ff @(posedge clk) begin
    th_q  <= c_fail & ~c_elig;
    te_q  <= c_elig;
    th2_q <= th_q;
    te2_q <= te_q;
  end

  // stage 4
  assign upd = v_q[4] & ~sw2_q[4];

  maia_quad_column_tally u_tally (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .upd         (upd),
    .row_ok      (~must),
    .fail_hard   (th2_q),
    .fail_ecc    (te2_q),
    .clear       (clear),
    .start       (eval_start),
    .spare_rows  (spare_rows),
    .must_rows   (must_rows_q),
    .ecc_budget  (ecc_budget),
    .done        (eval_done),
    .mask        (must_mask),
    .must_cols   (must_cols)
  );

  // sector counts for the header, behind a clock gate
  assign cnt_en = open | upd;

  maia_clock_gate u_cg_counts (
    .clk         (clk),
    .enable      (cnt_en),
    .test_enable (scan_enable),
    .gated_clk   (cnt_clk)
  );

  always_ff @(posedge cnt_clk) begin
    if (open) begin
      must_rows_q <= 9'd0;
      sec_hard_q  <= 16'd0;
      sec_soft_q  <= 16'd0;
      sec_marg_q  <= 16'd0;
    end else begin
      must_rows_q <= must_rows_q + {8'd0, must};
      sec_hard_q  <= sec_hard_q + {8'd0, r_hard};
      sec_soft_q  <= sec_soft_q + {8'd0, r_soft};
      sec_marg_q  <= sec_marg_q + {8'd0, r_marg};
    end
  end

  assign must_rows = must_rows_q;
  assign sec_hard  = sec_hard_q;
  assign sec_soft  = sec_soft_q;
  assign sec_marg  = sec_marg_q;

  // second sweep: row summary
  assign push      = v_q[4] & sw2_q[4];
  assign push_data = {r_marg, r_soft, r_hard, field1, field0, must};

endmodule
