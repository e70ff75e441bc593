// maia_quad_macro_clear: clear of all 256 rows after every release of reset.
//
// From the first cycle out of reset, active is high for 256 cycles and addr
// counts the rows 0 to 255: each cycle asks the controller to write zero to
// row addr of the five macros in the next cycle.
module maia_quad_macro_clear (
  input  logic       clk,
  input  logic       rst_n,         // registered reset, active low
  output logic       active,        // a clear write of row addr is due next cycle
  output logic [7:0] addr
);

  logic       active_q;
  logic [7:0] addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b1;
      addr_q   <= 8'd0;
    end else if (active_q) begin
      active_q <= (addr_q != 8'd255);
      addr_q   <= addr_q + 8'd1;
    end
  end

  assign active = active_q;
  assign addr   = addr_q;

endmodule
