// maia_quad_settings: cfg_* input registers and the settings of the open sector.
//
// Every cfg_* input is registered each cycle. When a sector opens (open, which
// the controller raises only while the registered cfg_hold is low) the
// registered values are sampled into the sector's settings, a bank clocked
// through a clock gate that is enabled only then.
module maia_quad_settings (
  input  logic       clk,
  input  logic       rst_n,         // registered reset, active low
  input  logic       scan_enable,
  // ports
  input  logic       cfg_hold,
  input  logic [3:0] cfg_trials,
  input  logic [3:0] cfg_thr_hard,
  input  logic [3:0] cfg_thr_soft,
  input  logic [2:0] cfg_fail_classes,
  input  logic [2:0] cfg_ecc_classes,
  input  logic [3:0] cfg_spare_rows,
  input  logic [3:0] cfg_spare_cols,
  input  logic [8:0] cfg_ecc_budget,
  // sector
  input  logic       open,          // sample at the end of this cycle
  output logic       hold,          // registered cfg_hold
  output logic [3:0] trials,
  output logic [3:0] thr_hard,
  output logic [3:0] thr_soft,
  output logic [2:0] fail_classes,
  output logic [2:0] ecc_classes,
  output logic [3:0] spare_rows,
  output logic [3:0] spare_cols,
  output logic [8:0] ecc_budget
);

  logic       hold_q;
  logic [34:0] cfg_q;
  logic [34:0] set_q;
  logic       set_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_q <= 1'b1;
    else
      hold_q <= cfg_hold;
  end

  always_ff @(posedge clk) begin
    cfg_q <= {cfg_trials, cfg_thr_hard, cfg_thr_soft, cfg_fail_classes, cfg_ecc_classes,
              cfg_spare_rows, cfg_spare_cols, cfg_ecc_budget};
  end

  maia_clock_gate u_cg (
    .clk         (clk),
    .enable      (open),
    .test_enable (scan_enable),
    .gated_clk   (set_clk)
  );

  always_ff @(posedge set_clk) begin
    set_q <= cfg_q;
  end

  assign hold = hold_q;
  assign {trials, thr_hard, thr_soft, fail_classes, ecc_classes,
          spare_rows, spare_cols, ecc_budget} = set_q;

endmodule
