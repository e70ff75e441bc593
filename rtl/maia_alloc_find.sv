// Set bits of a column set in increasing order, one every two cycles
module maia_alloc_find (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,
  input  logic [127:0] columns,
  output logic         hit,
  output logic [6:0]   column,
  output logic         empty
);

  logic [15:0][7:0] column_groups;
  logic [15:0][7:0] above;
  logic [15:0]      group_flags;
  logic [15:0]      group_flags_q;
  logic             pick_q;
  logic             last_valid_q;
  logic [6:0]       last_q;
  logic [3:0]       group;
  logic [7:0]       candidates;
  logic [2:0]       bit_index;

  assign column_groups = columns;

  // Groups of eight with a set bit above the last column found
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      if (!last_valid_q || 4'(g) > last_q[6:3]) begin
        above[g] = 8'hFF;
      end else if (4'(g) == last_q[6:3]) begin
        above[g] = 8'hFE << last_q[2:0];
      end else begin
        above[g] = 8'h00;
      end
      group_flags[g] = (column_groups[g] & above[g]) != 8'h00;
    end
  end

  // Lowest such group, then the lowest bit in it
  always_comb begin
    group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_flags_q[g]) begin
        group = 4'(g);
      end
    end
  end

  assign candidates = column_groups[group] & above[group];

  always_comb begin
    bit_index = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (candidates[b]) begin
        bit_index = 3'(b);
      end
    end
  end

  // Two-cycle step, restarted from column 0 whenever run is low
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      pick_q        <= 1'b0;
      group_flags_q <= '0;
      last_valid_q  <= 1'b0;
      last_q        <= '0;
    end else begin
      pick_q <= !pick_q;
      if (!pick_q) begin
        group_flags_q <= group_flags;
      end
      if (pick_q && group_flags_q != 16'h0000) begin
        last_valid_q <= 1'b1;
        last_q       <= {group, bit_index};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      hit    <= 1'b0;
      empty  <= 1'b0;
      column <= '0;
    end else begin
      hit    <= pick_q && group_flags_q != 16'h0000;
      empty  <= pick_q && group_flags_q == 16'h0000;
      column <= {group, bit_index};
    end
  end

endmodule
