// Sweep totals of the two evaluators
module maia_alloc_count (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            valid,
  input  logic            first,
  input  logic            last,
  input  logic [1:0]      needed,
  input  logic [1:0][1:0] ecc_words,
  output logic [1:0][4:0] need,
  output logic [1:0][9:0] ecc,
  output logic [1:0][3:0] n1,
  output logic [1:0][3:0] n2,
  output logic            done
);

  logic [1:0][4:0] need_base;
  logic [1:0][9:0] ecc_base;
  logic [1:0][3:0] n1_base;
  logic [1:0][3:0] n2_base;

  // Spare rows never exceed 15, so need saturates at 16 and n1 and n2 at 15
  // without changing any result.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      need_base[lane] = first ? 5'd0 : need[lane];
      ecc_base[lane]  = first ? 10'd0 : ecc[lane];
      n1_base[lane]   = first ? 4'd0 : n1[lane];
      n2_base[lane]   = first ? 4'd0 : n2[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need <= '0;
      ecc  <= '0;
      n1   <= '0;
      n2   <= '0;
    end else if (valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        need[lane] <= need_base[lane] + 5'(needed[lane] && need_base[lane] != 5'd16);
        ecc[lane]  <= ecc_base[lane] + 10'(ecc_words[lane]);
        n1[lane]   <= n1_base[lane] + 4'(ecc_words[lane] == 2'd1 && n1_base[lane] != 4'd15);
        n2[lane]   <= n2_base[lane] + 4'(ecc_words[lane] == 2'd2 && n2_base[lane] != 4'd15);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= valid && last;
    end
  end

endmodule
