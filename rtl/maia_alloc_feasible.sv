// Feasibility of the two evaluated sets from their sweep totals, and the
// relief rows that each would take. The arithmetic is spread over three
// register stages. Every stage loads only behind its valid and then holds
// until the next sweep ends, so a later stage reads the earlier ones directly.
module maia_alloc_feasible (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic [1:0][4:0] need,
  input  logic [1:0][9:0] ecc,
  input  logic [1:0][3:0] n1,
  input  logic [1:0][3:0] n2,
  input  logic [3:0]      rows_left,
  input  logic [8:0]      ecc_budget,
  output logic            done,
  output logic [1:0]      feasible,
  output logic [1:0][3:0] k2,
  output logic [1:0][3:0] k1,
  output logic [1:0][9:0] ecc_left
);

  logic [1:0][10:0] excess;
  logic [1:0][3:0]  m2;
  logic [1:0][3:0]  spare_after_m2;
  logic [1:0][3:0]  m1;
  logic [1:0][9:0]  half;
  logic [1:0][5:0]  relief;
  logic [1:0][10:0] rest;
  logic [1:0]       rest_positive;

  logic             s1_valid_q;
  logic [1:0]       need_ok_q;
  logic [1:0]       over_q;
  logic [1:0][3:0]  spare_q;
  logic [1:0][9:0]  excess_q;
  logic [1:0][9:0]  ecc_q;
  logic [1:0][3:0]  n1_q;
  logic [1:0][3:0]  n2_q;

  logic             s2_valid_q;
  logic [1:0][3:0]  m2_q;
  logic [1:0][3:0]  m1_q;

  // Stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      done       <= 1'b0;
    end else begin
      s1_valid_q <= start;
      s2_valid_q <= s1_valid_q;
      done       <= s2_valid_q;
    end
  end

  // Totals, spare rows left and ECC words over the budget
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      excess[lane] = {1'b0, ecc[lane]} - {2'b00, ecc_budget};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_ok_q <= '0;
      over_q    <= '0;
      spare_q   <= '0;
      excess_q  <= '0;
      ecc_q     <= '0;
      n1_q      <= '0;
      n2_q      <= '0;
    end else if (start) begin
      for (int lane = 0; lane < 2; lane++) begin
        need_ok_q[lane] <= need[lane] <= {1'b0, rows_left};
        over_q[lane]    <= !excess[lane][10] && excess[lane] != 11'd0;
        spare_q[lane]   <= rows_left - need[lane][3:0];
        excess_q[lane]  <= excess[lane][9:0];
        ecc_q[lane]     <= ecc[lane];
        n1_q[lane]      <= n1[lane];
        n2_q[lane]      <= n2[lane];
      end
    end
  end

  // Relief rows, two-word rows first, and k2
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      m2[lane]             = n2_q[lane] < spare_q[lane] ? n2_q[lane] : spare_q[lane];
      spare_after_m2[lane] = spare_q[lane] - m2[lane];
      m1[lane]             = n1_q[lane] < spare_after_m2[lane] ? n1_q[lane] : spare_after_m2[lane];
      half[lane]           = 10'((11'(excess_q[lane]) + 11'd1) >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2_q <= '0;
      m1_q <= '0;
      k2   <= '0;
    end else if (s1_valid_q) begin
      for (int lane = 0; lane < 2; lane++) begin
        m2_q[lane] <= m2[lane];
        m1_q[lane] <= m1[lane];
        if (!over_q[lane]) begin
          k2[lane] <= '0;
        end else if (half[lane] < {6'b000000, m2[lane]}) begin
          k2[lane] <= half[lane][3:0];
        end else begin
          k2[lane] <= m2[lane];
        end
      end
    end
  end

  // Feasibility, k1 and the words left to ECC
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      relief[lane]        = {1'b0, m2_q[lane], 1'b0} + {2'b00, m1_q[lane]};
      rest[lane]          = {1'b0, excess_q[lane]} - {6'b000000, k2[lane], 1'b0};
      rest_positive[lane] = !rest[lane][10] && rest[lane] != 11'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feasible <= '0;
      k1       <= '0;
      ecc_left <= '0;
    end else if (s2_valid_q) begin
      for (int lane = 0; lane < 2; lane++) begin
        feasible[lane] <= need_ok_q[lane] && (!over_q[lane] || excess_q[lane] <= {4'b0000, relief[lane]});
        if (!over_q[lane]) begin
          k1[lane]       <= '0;
          ecc_left[lane] <= ecc_q[lane];
        end else if (rest_positive[lane]) begin
          k1[lane]       <= rest[lane][3:0];
          ecc_left[lane] <= {1'b0, ecc_budget};
        end else begin
          k1[lane]       <= '0;
          ecc_left[lane] <= ecc_q[lane] - {5'b00000, k2[lane], 1'b0};
        end
      end
    end
  end

endmodule
