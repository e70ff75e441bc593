// Clock-gated register holding one settings set
module maia_settings_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        load,
  input  logic [34:0] data_in,
  output logic [34:0] data_out
);

  localparam logic [34:0] SETTINGS_RESET = {9'd32, 4'd2, 4'd4, 3'd6, 3'd7, 4'd1, 4'd2, 4'd1};

  logic        bank_clk;
  logic [34:0] bank_q;

  // The gate opens in reset as well, because the reset is synchronous.
  maia_clock_gate u_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      bank_q <= SETTINGS_RESET;
    end else begin
      bank_q <= data_in;
    end
  end

  assign data_out = bank_q;

endmodule
