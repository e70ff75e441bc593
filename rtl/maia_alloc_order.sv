// Order in which full receivers are allocated
module maia_alloc_order (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] rx_full,
  input  logic [3:0] in_record,
  input  logic       take,
  input  logic [1:0] take_quadrant,
  output logic       pick_valid,
  output logic [1:0] pick_quadrant
);

  logic [3:0]      full_q;
  logic [3:0]      rise;
  logic [3:0]      taken;
  logic [3:0]      waiting_q;
  logic [3:0]      eligible;
  logic [3:0]      oldest;
  logic [3:0][3:0] older_q;

  assign rise  = rx_full & ~full_q;
  assign taken = take ? 4'b0001 << take_quadrant : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_q <= '0;
    end else begin
      full_q <= rx_full;
    end
  end

  // A quadrant waits from the rise of its rx_full until it is taken. The rise
  // is used rather than the level because rx_full can stay high for a cycle
  // after the release.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= '0;
    end else begin
      waiting_q <= (waiting_q | rise) & rx_full & ~taken;
    end
  end

  // Arrival order, older_q[p][q] when p rose before q
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int q = 0; q < 4; q++) begin
          if (rise[p] && rise[q]) begin
            older_q[p][q] <= 1'(p < q);
          end else if (rise[q]) begin
            older_q[p][q] <= 1'b1;
          end else if (rise[p]) begin
            older_q[p][q] <= 1'b0;
          end
        end
      end
    end
  end

  // Oldest waiting quadrant not yet in the record
  assign eligible = waiting_q & ~in_record;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      oldest[q] = eligible[q];
      for (int p = 0; p < 4; p++) begin
        if (p != q && eligible[p] && older_q[p][q]) begin
          oldest[q] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    pick_quadrant = 2'd0;
    for (int q = 3; q >= 0; q--) begin
      if (oldest[q]) begin
        pick_quadrant = 2'(q);
      end
    end
  end

  assign pick_valid = |eligible;

endmodule
