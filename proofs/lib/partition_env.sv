// The partition with free macro read data and free ports, for properties
// that must hold in any sequence of inputs after a reset
module partition_env (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fv_valid,
  input  logic         fv_kind,
  input  logic         fv_last,
  input  logic [7:0]   fv_row,
  input  logic [127:0] fv_bits,
  input  logic         sum_ready,
  input  logic         cfg_hold,
  input  logic [3:0]   cfg_trials,
  input  logic [3:0]   cfg_thr_hard,
  input  logic [3:0]   cfg_thr_soft,
  input  logic [2:0]   cfg_fail_classes,
  input  logic [2:0]   cfg_ecc_classes,
  input  logic [3:0]   cfg_spare_rows,
  input  logic [3:0]   cfg_spare_cols,
  input  logic [8:0]   cfg_ecc_budget
);

  logic         fv_ready;
  logic         sum_valid;
  logic [63:0]  sum_data;
  logic [15:0]  stat_sector;
  logic [1:0]   stat_state;
  logic [7:0]   scan_out;

  maia_quad dut (
    .fv_valid         (fv_valid),
    .fv_ready         (fv_ready),
    .fv_kind          (fv_kind),
    .fv_last          (fv_last),
    .fv_row           (fv_row),
    .fv_bits          (fv_bits),
    .sum_valid        (sum_valid),
    .sum_ready        (sum_ready),
    .sum_data         (sum_data),
    .cfg_hold         (cfg_hold),
    .cfg_trials       (cfg_trials),
    .cfg_thr_hard     (cfg_thr_hard),
    .cfg_thr_soft     (cfg_thr_soft),
    .cfg_fail_classes (cfg_fail_classes),
    .cfg_ecc_classes  (cfg_ecc_classes),
    .cfg_spare_rows   (cfg_spare_rows),
    .cfg_spare_cols   (cfg_spare_cols),
    .cfg_ecc_budget   (cfg_ecc_budget),
    .stat_sector      (stat_sector),
    .stat_state       (stat_state),
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .scan_enable      (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  // Reset in the first cycle; the properties hold once the partition's own
  // registered reset has acted
  logic first = 1'b1;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (!dut.rst_q)
      reset_seen <= 1'b1;
  end

  always_comb begin
    if (first)
      assume (!rst_n);
  end

  `include "partition_properties.svh"

endmodule
