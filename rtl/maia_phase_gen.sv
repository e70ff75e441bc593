// Four 100 MHz shift phases from the 400 MHz tester clock
module maia_phase_gen (
  input  logic clk,
  input  logic test_mode,
  output logic shift_ph0,
  output logic shift_ph1,
  output logic shift_ph2,
  output logic shift_ph3
);

  logic       test_mode_sync;
  logic [1:0] johnson_q;

  // The counter has no reset of its own. It is cleared by test_mode low,
  // which the tester holds for more than two clk edges before each test.
  maia_sync u_test_mode_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (test_mode),
    .data_out (test_mode_sync)
  );

  always_ff @(posedge clk) begin
    if (!test_mode_sync) begin
      johnson_q <= 2'b00;
    end else begin
      johnson_q <= {johnson_q[0], ~johnson_q[1]};
    end
  end

  // Phase drivers
  // The phases are taken from fixed cells so that the generated clocks
  // have a stable source pin to be declared on.
  BUFx4_ASAP7_75t_R u_ph0_buf (
    .A (johnson_q[0]),
    .Y (shift_ph0)
  );

  BUFx4_ASAP7_75t_R u_ph1_buf (
    .A (johnson_q[1]),
    .Y (shift_ph1)
  );

  INVx4_ASAP7_75t_R u_ph2_inv (
    .A (johnson_q[0]),
    .Y (shift_ph2)
  );

  INVx4_ASAP7_75t_R u_ph3_inv (
    .A (johnson_q[1]),
    .Y (shift_ph3)
  );

endmodule
