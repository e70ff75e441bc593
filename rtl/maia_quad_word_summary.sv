// maia_quad_word_summary: summary field of one 64-bit word (classifier stages 2 and 3).
//
// Stage 2 registers the lowest two fails of each byte of the word, stage 3
// merges the eight bytes in a tree and registers the 16-bit field:
// [1:0] fails, saturating at 3; [7:2] position of the lowest; [8] it is
// eligible; [14:9] position of the second lowest; [15] it is eligible.
module maia_quad_word_summary (
  input  logic        clk,
  input  logic [63:0] fail,         // fails outside the must-repair columns
  input  logic [63:0] elig,         // eligible fails
  output logic [15:0] field         // registered at the end of stage 3
);

  logic [1:0] b_count_q [8];
  logic [2:0] b_pos1_q  [8];
  logic       b_elig1_q [8];
  logic [2:0] b_pos2_q  [8];
  logic       b_elig2_q [8];

  // merge tree: nodes 0 to 7 are the bytes, 8 to 11, 12 and 13, then 14
  logic [1:0] n_count [15];
  logic [5:0] n_pos1  [15];
  logic       n_elig1 [15];
  logic [5:0] n_pos2  [15];
  logic       n_elig2 [15];

  logic [15:0] field_q;

  for (genvar k = 0; k < 8; k++) begin : g_byte
    logic [1:0] count;
    logic [2:0] pos1;
    logic       elig1;
    logic [2:0] pos2;
    logic       elig2;

    maia_quad_byte_summary u_byte (
      .fail  (fail[8*k +: 8]),
      .elig  (elig[8*k +: 8]),
      .count (count),
      .pos1  (pos1),
      .elig1 (elig1),
      .pos2  (pos2),
      .elig2 (elig2)
    );

    always_ff @(posedge clk) begin
      b_count_q[k] <= count;
      b_pos1_q[k]  <= pos1;
      b_elig1_q[k] <= elig1;
      b_pos2_q[k]  <= pos2;
      b_elig2_q[k] <= elig2;
    end

    // positions within the word, 0 where the fail is not there
    assign n_count[k] = b_count_q[k];
    assign n_pos1[k]  = {(b_count_q[k] != 2'd0) ? 3'(k) : 3'd0, b_pos1_q[k]};
    assign n_elig1[k] = b_elig1_q[k];
    assign n_pos2[k]  = {b_count_q[k][1] ? 3'(k) : 3'd0, b_pos2_q[k]};
    assign n_elig2[k] = b_elig2_q[k];
  end

  for (genvar n = 0; n < 7; n++) begin : g_merge
    maia_quad_summary_merge u_merge (
      .a_count (n_count[2*n]),
      .a_pos1  (n_pos1[2*n]),
      .a_elig1 (n_elig1[2*n]),
      .a_pos2  (n_pos2[2*n]),
      .a_elig2 (n_elig2[2*n]),
      .b_count (n_count[2*n+1]),
      .b_pos1  (n_pos1[2*n+1]),
      .b_elig1 (n_elig1[2*n+1]),
      .b_pos2  (n_pos2[2*n+1]),
      .b_elig2 (n_elig2[2*n+1]),
      .count   (n_count[8+n]),
      .pos1    (n_pos1[8+n]),
      .elig1   (n_elig1[8+n]),
      .pos2    (n_pos2[8+n]),
      .elig2   (n_elig2[8+n])
    );
  end

  always_ff @(posedge clk) begin
    field_q <= {n_elig2[14], n_pos2[14], n_elig1[14], n_pos1[14], n_count[14]};
  end

  assign field = field_q;

endmodule
