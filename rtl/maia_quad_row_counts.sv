// maia_quad_row_counts: cell counts and the must-repair flag of a row
// (classifier stages 2 and 3).
//
// Stage 2 registers the counts of 16-bit groups of the fails and of the hard,
// soft and marginal cells, and spare_cols plus the number of words with an
// eligible fail. Stage 3 adds the groups and registers the row's counts and
// its must-repair flag: the two words need k - 1 spare columns each if they
// have an eligible fail and k otherwise, so the row is must-repair when
// fails(row) > spare_cols + (word 0 has an eligible fail) + (word 1 has one).
module maia_quad_row_counts (
  input  logic         clk,
  input  logic [127:0] fail,
  input  logic [127:0] cell_hard,
  input  logic [127:0] cell_soft,
  input  logic [127:0] cell_marg,
  input  logic         elig_w0,     // word 0 has an eligible fail
  input  logic         elig_w1,     // word 1 has an eligible fail
  input  logic [3:0]   spare_cols,
  output logic         must,        // registered at the end of stage 3
  output logic [7:0]   n_hard,
  output logic [7:0]   n_soft,
  output logic [7:0]   n_marg
);

  // groups 0 to 7 of fails, 8 to 15 hard, 16 to 23 soft, 24 to 31 marginal
  logic [511:0] all_bits;
  logic [159:0] grp_d;              // 5 bits a group
  logic [159:0] grp_q;
  logic [4:0]   limit_q;
  logic [7:0]   total [4];
  logic         must_q;
  logic [7:0]   hard_q;
  logic [7:0]   soft_q;
  logic [7:0]   marg_q;

  assign all_bits = {cell_marg, cell_soft, cell_hard, fail};

  for (genvar g = 0; g < 32; g++) begin : g_grp
    maia_quad_popcount16 u_pc (
      .bits  (all_bits[16*g +: 16]),
      .count (grp_d[5*g +: 5])
    );
  end

  always_ff @(posedge clk) begin
    grp_q   <= grp_d;
    limit_q <= {1'b0, spare_cols} + {4'd0, elig_w0} + {4'd0, elig_w1};
  end

  // stage 3: add the eight groups of each kind
  for (genvar t = 0; t < 4; t++) begin : g_total
    logic [5:0] sum1 [4];
    logic [6:0] sum2 [2];

    for (genvar i = 0; i < 4; i++) begin : g_s1
      assign sum1[i] = {1'b0, grp_q[5*(8*t + 2*i) +: 5]} + {1'b0, grp_q[5*(8*t + 2*i + 1) +: 5]};
    end
    for (genvar i = 0; i < 2; i++) begin : g_s2
      assign sum2[i] = {1'b0, sum1[2*i]} + {1'b0, sum1[2*i+1]};
    end
    assign total[t] = {1'b0, sum2[0]} + {1'b0, sum2[1]};
  end

  always_ff @(posedge clk) begin
    must_q <= (total[0] > {3'd0, limit_q});
    hard_q <= total[1];
    soft_q <= total[2];
    marg_q <= total[3];
  end

  assign must   = must_q;
  assign n_hard = hard_q;
  assign n_soft = soft_q;
  assign n_marg = marg_q;

endmodule
