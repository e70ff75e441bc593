// Membership of the four named fails of a row in a column set, over two cycles
module maia_alloc_select (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [127:0]    column_set,
  input  logic [6:0]      extra_column,
  input  logic            extra_valid,
  input  logic [3:0][5:0] position,
  output logic [3:0]      in_set,
  output logic [3:0]      in_set_extra
);

  // Slots 0 and 1 are the two fails of word 0, slots 2 and 3 those of word 1
  logic [1:0][7:0][7:0] groups;
  logic [3:0][7:0]      group_q;
  logic [3:0][2:0]      low_q;
  logic [3:0]           extra_q;

  assign groups = column_set;

  // Eight mask bits around each fail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_q <= '0;
      low_q   <= '0;
      extra_q <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        group_q[slot] <= groups[slot / 2][position[slot][5:3]];
        low_q[slot]   <= position[slot][2:0];
        extra_q[slot] <= extra_valid && extra_column == {1'(slot / 2), position[slot]};
      end
    end
  end

  // Second level
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      in_set[slot]       = group_q[slot][low_q[slot]];
      in_set_extra[slot] = group_q[slot][low_q[slot]] || extra_q[slot];
    end
  end

endmodule
