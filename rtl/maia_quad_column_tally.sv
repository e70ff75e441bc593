// maia_quad_column_tally: column tallies, must-repair columns and their mask.
//
// Two 9-bit tallies per column count, over the rows that are not must-repair,
// the fails that are not eligible (hard) and the eligible fails (ecc). They
// are kept in eight lanes of 16 columns, lane l holding columns 16l to 16l+15
// in a shift chain towards column 16l, each lane's bank behind a clock gate.
//
// At the end of the first sweep the evaluation shifts every lane 16 times and
// judges the column at the head of each lane, in two pipelined stages (E1
// saturates the terms, E2 compares; a third registers the result):
//   must = rows_left < 0  or  hard + max(0, ecc - ecc_budget) > rows_left
// with rows_left = spare_rows - must_rows. Since rows_left is at most 15, both
// terms saturate at 16. The results shift into the mask, lane by lane, and
// zeros shift into the tallies, which are therefore clear for the next sector.
// The same shift clears the tallies while the macros are cleared after reset.
module maia_quad_column_tally (
  input  logic         clk,
  input  logic         rst_n,       // registered reset, active low
  input  logic         scan_enable,
  // first sweep, stage 4
  input  logic         upd,         // a first-sweep row updates the tallies
  input  logic         row_ok,      // the row is not must-repair
  input  logic [127:0] fail_hard,   // fails that are not eligible
  input  logic [127:0] fail_ecc,    // eligible fails
  // evaluation
  input  logic         clear,       // shift zeros into the tallies (after reset)
  input  logic         start,       // start the evaluation
  input  logic [3:0]   spare_rows,
  input  logic [8:0]   must_rows,
  input  logic [8:0]   ecc_budget,
  output logic         done,        // the evaluation ends with this cycle
  output logic [127:0] mask,        // must-repair columns
  output logic [7:0]   must_cols
);

  logic       run_q;                // shift and stage E1
  logic [3:0] step_q;
  logic       e2_q;                 // stage E2
  logic       e3_q;                 // result registered
  logic       shift;
  logic       tally_en;
  logic       inc_ok;
  logic [3:0] rows_left_q;          // spare_rows - must_rows when not negative
  logic       rows_neg_q;
  logic [7:0] result;               // E2 result of each lane
  logic [7:0] result_q;
  logic [3:0] result_cnt;
  logic [7:0] must_cols_q;

  assign shift    = clear | run_q;
  assign tally_en = shift | upd;
  assign inc_ok   = upd & row_ok;

  // rows_left, sampled when the evaluation starts
  always_ff @(posedge clk) begin
    if (start) begin
      rows_neg_q  <= (must_rows > {5'd0, spare_rows});
      rows_left_q <= spare_rows - must_rows[3:0];
    end
  end

  // Evaluation sequence: 16 shift cycles, then E2 and the result one and two cycles behind
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q  <= 1'b0;
      step_q <= 4'd0;
      e2_q   <= 1'b0;
      e3_q   <= 1'b0;
    end else begin
      run_q  <= start | (run_q & (step_q != 4'd15));
      step_q <= start ? 4'd0 : step_q + {3'd0, run_q};
      e2_q   <= run_q;
      e3_q   <= e2_q;
    end
  end

  assign done = e3_q & ~e2_q;

  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic         lane_clk;
    logic         mask_clk;
    logic [143:0] hard_q;
    logic [143:0] ecc_q;
    logic [143:0] hard_inc;
    logic [143:0] ecc_inc;
    logic [15:0]  mask_q;
    logic [9:0]   diff;
    logic         over;
    logic [4:0]   ecc_x;
    logic [4:0]   hard_x;
    logic [4:0]   ecc_x_q;
    logic [4:0]   hard_x_q;
    logic [5:0]   need;

    maia_clock_gate u_cg_tally (
      .clk         (clk),
      .enable      (tally_en),
      .test_enable (scan_enable),
      .gated_clk   (lane_clk)
    );

    for (genvar j = 0; j < 16; j++) begin : g_col
      assign hard_inc[9*j +: 9] = hard_q[9*j +: 9] + {8'd0, inc_ok & fail_hard[16*l + j]};
      assign ecc_inc[9*j +: 9]  = ecc_q[9*j +: 9]  + {8'd0, inc_ok & fail_ecc[16*l + j]};
    end

    always_ff @(posedge lane_clk) begin
      hard_q <= shift ? {9'd0, hard_q[143:9]} : hard_inc;
      ecc_q  <= shift ? {9'd0, ecc_q[143:9]}  : ecc_inc;
    end

    // E1: both terms of the column at the head of the lane, saturated at 16
    assign diff   = {1'b0, ecc_q[8:0]} - {1'b0, ecc_budget};
    assign over   = ~diff[9] & (diff[8:0] != 9'd0);
    assign ecc_x  = ~over ? 5'd0 : ((diff[8:4] != 5'd0) ? 5'd16 : {1'b0, diff[3:0]});
    assign hard_x = (hard_q[8:4] != 5'd0) ? 5'd16 : {1'b0, hard_q[3:0]};

    always_ff @(posedge clk) begin
      ecc_x_q  <= ecc_x;
      hard_x_q <= hard_x;
    end

    // E2: judge the column; the registered result shifts into the mask
    assign need      = {1'b0, hard_x_q} + {1'b0, ecc_x_q};
    assign result[l] = rows_neg_q | (need > {2'd0, rows_left_q});

    maia_clock_gate u_cg_mask (
      .clk         (clk),
      .enable      (e3_q),
      .test_enable (scan_enable),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      mask_q <= {result_q[l], mask_q[15:1]};
    end

    assign mask[16*l +: 16] = mask_q;
  end

  always_ff @(posedge clk) begin
    result_q <= result;
  end

  assign result_cnt = 4'(result_q[0]) + 4'(result_q[1]) + 4'(result_q[2]) + 4'(result_q[3])
                    + 4'(result_q[4]) + 4'(result_q[5]) + 4'(result_q[6]) + 4'(result_q[7]);

  always_ff @(posedge clk) begin
    if (start)
      must_cols_q <= 8'd0;
    else if (e3_q)
      must_cols_q <= must_cols_q + {4'd0, result_cnt};
  end

  assign must_cols = must_cols_q;

endmodule
