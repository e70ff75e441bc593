// maia_quad_popcount16: number of set bits of a 16-bit group, as an adder tree.
module maia_quad_popcount16 (
  input  logic [15:0] bits,
  output logic [4:0]  count
);

  logic [1:0] sum1 [8];
  logic [2:0] sum2 [4];
  logic [3:0] sum3 [2];

  for (genvar i = 0; i < 8; i++) begin : g_l1
    assign sum1[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
  end
  for (genvar i = 0; i < 4; i++) begin : g_l2
    assign sum2[i] = {1'b0, sum1[2*i]} + {1'b0, sum1[2*i+1]};
  end
  for (genvar i = 0; i < 2; i++) begin : g_l3
    assign sum3[i] = {1'b0, sum2[2*i]} + {1'b0, sum2[2*i+1]};
  end
  assign count = {1'b0, sum3[0]} + {1'b0, sum3[1]};

endmodule
