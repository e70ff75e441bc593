// Ingress, macro clear and controller of the partition, with every other
// unit's signals free: the macro operations for any behaviour of the rest
module control_env (
  input  logic         clk,
  input  logic         rst_n,        // the partition's registered reset
  input  logic         fv_valid,
  input  logic         fv_kind,
  input  logic         fv_last,
  input  logic [7:0]   fv_row,
  input  logic [127:0] fv_bits,
  input  logic [3:0]   trials,
  input  logic         hold,
  input  logic         pipe_busy,
  input  logic         eval_done,
  input  logic         tx_empty,
  input  logic         credit_ok
);

  logic         fv_ready;
  logic         take;
  logic         take_kind;
  logic [7:0]   take_row;
  logic [127:0] take_bits;
  logic         acc_done;
  logic         clr_active;
  logic [7:0]   clr_addr;
  logic         open;
  logic         eval_start;
  logic         hdr_start;
  logic         sw2_issue;
  logic         op_cnt_en;
  logic         op_ret_en;
  logic         op_we;
  logic         op_keep;
  logic [7:0]   op_addr;
  logic         rd_issue;
  logic         rd_sweep2;
  logic [15:0]  stat_sector;
  logic [1:0]   stat_state;
  logic         vec_load;

  maia_quad_ingress u_ingress (
    .clk       (clk),
    .rst_n     (rst_n),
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
    .rst_n  (rst_n),
    .active (clr_active),
    .addr   (clr_addr)
  );

  maia_quad_control u_control (
    .clk         (clk),
    .rst_n       (rst_n),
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

  // The retention slice's load, as the partition wires it
  assign vec_load = take & take_kind;

  // Reset in the first cycle; the properties hold from the next one
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first)
      assume (!rst_n);
  end

  `include "control_properties.svh"

endmodule
