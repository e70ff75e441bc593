// maia_quad_ingress: fail-vector input registers, slot sequencer and fv_ready.
//
// Every fv_* input goes straight into a flop. fv_ready is a flop: high in
// every read slot while the sector accumulates and low in the write slot, so
// it alternates and the partition takes at most one vector every two cycles.
// A vector was taken in the previous cycle when the registered fv_valid and
// the registered fv_ready are both high; take then marks the vector in the
// input registers, one cycle before its read slot on the macros.
module maia_quad_ingress (
  input  logic         clk,
  input  logic         rst_n,       // registered reset, active low
  // port
  input  logic         fv_valid,
  output logic         fv_ready,
  input  logic         fv_kind,
  input  logic         fv_last,
  input  logic [7:0]   fv_row,
  input  logic [127:0] fv_bits,
  // sector
  input  logic         open,        // the sector opens at the end of this cycle
  input  logic [3:0]   trials,      // trials of the open sector, 0 meaning 16
  // taken vector, in the input registers
  output logic         take,
  output logic         take_kind,
  output logic [7:0]   take_row,
  output logic [127:0] take_bits,
  output logic         acc_done     // take holds the last vector of the last trial
);

  logic         valid_q;
  logic         ready_d_q;          // fv_ready in the cycle valid_q was sampled
  logic         kind_q;
  logic         last_q;
  logic [7:0]   row_q;
  logic [127:0] bits_q;
  logic         ready_q;
  logic         acc_q;
  logic [3:0]   trial_q;
  logic         last_trial;

  // Input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q   <= 1'b0;
      ready_d_q <= 1'b0;
    end else begin
      valid_q   <= fv_valid;
      ready_d_q <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    kind_q <= fv_kind;
    last_q <= fv_last;
    row_q  <= fv_row;
    bits_q <= fv_bits;
  end

  assign take       = valid_q & ready_d_q;
  assign take_kind  = kind_q;
  assign take_row   = row_q;
  assign take_bits  = bits_q;
  assign last_trial = (trial_q == trials - 4'd1);
  assign acc_done   = take & last_q & last_trial;

  // Slot sequencer: fv_ready rises when the sector opens, then alternates
  // until the last vector of the last trial has been taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_q   <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      acc_q   <= open | (acc_q & ~acc_done);
      ready_q <= open | (acc_q & ~acc_done & ~ready_q);
    end
  end

  // Trials completed in the sector
  always_ff @(posedge clk) begin
    if (!rst_n)
      trial_q <= 4'd0;
    else if (open)
      trial_q <= 4'd0;
    else if (take & last_q)
      trial_q <= trial_q + 4'd1;
  end

  assign fv_ready = ready_q;

endmodule
