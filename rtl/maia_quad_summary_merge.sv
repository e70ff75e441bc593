// maia_quad_summary_merge: the lowest two fails of two adjacent parts of a word.
//
// Part a holds the lower columns. Positions are already positions within the
// word (6 bits), and 0 for fails that are not there, as are eligible bits.
module maia_quad_summary_merge (
  input  logic [1:0] a_count,
  input  logic [5:0] a_pos1,
  input  logic       a_elig1,
  input  logic [5:0] a_pos2,
  input  logic       a_elig2,
  input  logic [1:0] b_count,
  input  logic [5:0] b_pos1,
  input  logic       b_elig1,
  input  logic [5:0] b_pos2,
  input  logic       b_elig2,
  output logic [1:0] count,
  output logic [5:0] pos1,
  output logic       elig1,
  output logic [5:0] pos2,
  output logic       elig2
);

  logic [2:0] sum;
  logic       a_none;
  logic       a_one;

  assign sum    = {1'b0, a_count} + {1'b0, b_count};
  assign count  = sum[2] ? 2'd3 : sum[1:0];
  assign a_none = (a_count == 2'd0);
  assign a_one  = (a_count == 2'd1);

  assign pos1  = a_none ? b_pos1  : a_pos1;
  assign elig1 = a_none ? b_elig1 : a_elig1;
  assign pos2  = a_none ? b_pos2  : (a_one ? b_pos1  : a_pos2);
  assign elig2 = a_none ? b_elig2 : (a_one ? b_elig1 : a_elig2);

endmodule
