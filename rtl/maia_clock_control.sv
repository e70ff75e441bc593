// Clock selection and reset distribution of the top level
module maia_clock_control (
  input  logic       clk,
  input  logic       reg_clk,
  input  logic       rst_n,
  input  logic       reg_rst_n,
  input  logic       test_mode,
  output logic       clk_top,
  output logic       clk_reg,
  output logic [3:0] clk_quad,
  output logic       core_rst_n,
  output logic       reg_port_rst_n,
  output logic       port_core_rst_n,
  output logic [3:0] quad_rst_n
);

  logic shift_ph0;
  logic shift_ph1;
  logic shift_ph2;
  logic shift_ph3;

  maia_phase_gen u_phase_gen (
    .clk       (clk),
    .test_mode (test_mode),
    .shift_ph0 (shift_ph0),
    .shift_ph1 (shift_ph1),
    .shift_ph2 (shift_ph2),
    .shift_ph3 (shift_ph3)
  );

  // Clock multiplexers
  maia_clock_mux u_top_mux (
    .clk_func (clk),
    .clk_test (shift_ph0),
    .select   (test_mode),
    .clk_out  (clk_top)
  );

  maia_clock_mux u_reg_mux (
    .clk_func (reg_clk),
    .clk_test (shift_ph0),
    .select   (test_mode),
    .clk_out  (clk_reg)
  );

  maia_clock_mux u_quad0_mux (
    .clk_func (clk),
    .clk_test (shift_ph0),
    .select   (test_mode),
    .clk_out  (clk_quad[0])
  );

  maia_clock_mux u_quad1_mux (
    .clk_func (clk),
    .clk_test (shift_ph1),
    .select   (test_mode),
    .clk_out  (clk_quad[1])
  );

  maia_clock_mux u_quad2_mux (
    .clk_func (clk),
    .clk_test (shift_ph2),
    .select   (test_mode),
    .clk_out  (clk_quad[2])
  );

  maia_clock_mux u_quad3_mux (
    .clk_func (clk),
    .clk_test (shift_ph3),
    .select   (test_mode),
    .clk_out  (clk_quad[3])
  );

  // Reset synchronizers
  // The reset pin is the synchronizer's data, so both edges of the reset
  // are synchronized and no flip-flop needs an asynchronous clear.
  maia_sync u_core_reset_sync (
    .clk      (clk_top),
    .rst_n    (1'b1),
    .data_in  (rst_n),
    .data_out (core_rst_n)
  );

  maia_sync u_reg_reset_sync (
    .clk      (clk_reg),
    .rst_n    (1'b1),
    .data_in  (reg_rst_n),
    .data_out (reg_port_rst_n)
  );

  // reg_rst_n also resets the register port's core side, which rst_n leaves
  // alone
  maia_sync u_port_core_reset_sync (
    .clk      (clk_top),
    .rst_n    (1'b1),
    .data_in  (reg_rst_n),
    .data_out (port_core_rst_n)
  );

  // Partition resets
  logic quad0_reset_q;
  logic quad1_reset_q;
  logic quad2_reset_q;
  logic quad3_reset_q;

  always_ff @(posedge clk_quad[0]) begin
    quad0_reset_q <= core_rst_n;
  end

  always_ff @(posedge clk_quad[1]) begin
    quad1_reset_q <= core_rst_n;
  end

  always_ff @(posedge clk_quad[2]) begin
    quad2_reset_q <= core_rst_n;
  end

  always_ff @(posedge clk_quad[3]) begin
    quad3_reset_q <= core_rst_n;
  end

  assign quad_rst_n = {quad3_reset_q, quad2_reset_q, quad1_reset_q, quad0_reset_q};

endmodule
