// maia_quad_byte_summary: the lowest two fails of an 8-bit slice of a word.
//
// count is the number of fails, saturating at 3; pos1/elig1 are the position
// within the byte and the eligible bit of the lowest fail, pos2/elig2 those of
// the second lowest. Fields of fails that are not there are 0.
module maia_quad_byte_summary (
  input  logic [7:0] fail,
  input  logic [7:0] elig,
  output logic [1:0] count,
  output logic [2:0] pos1,
  output logic       elig1,
  output logic [2:0] pos2,
  output logic       elig2
);

  logic [7:0] below1;   // a fail below this bit
  logic [7:0] first;    // the lowest fail, one-hot
  logic [7:0] rest1;    // fails but the lowest
  logic [7:0] below2;
  logic [7:0] second;   // the second lowest fail, one-hot
  logic [7:0] rest2;    // fails but the lowest two

  assign below1[0] = 1'b0;
  assign below2[0] = 1'b0;
  for (genvar i = 1; i < 8; i++) begin : g_prefix
    assign below1[i] = below1[i-1] | fail[i-1];
    assign below2[i] = below2[i-1] | rest1[i-1];
  end

  assign first  = fail & ~below1;
  assign rest1  = fail & below1;
  assign second = rest1 & ~below2;
  assign rest2  = rest1 & below2;

  assign count[1] = |rest1;
  assign count[0] = (|rest2) | ((|fail) & ~(|rest1));

  for (genvar b = 0; b < 3; b++) begin : g_enc
    logic [7:0] sel;
    for (genvar i = 0; i < 8; i++) begin : g_sel
      assign sel[i] = 1'((i >> b) & 1);
    end
    assign pos1[b] = |(first & sel);
    assign pos2[b] = |(second & sel);
  end

  assign elig1 = |(first & elig);
  assign elig2 = |(second & elig);

endmodule
