// Candidate table, loaded in increasing column order and consumed from its head
module maia_alloc_table #(
  parameter int CAND_LINES = 16
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_enable,
  input  logic       clear,
  input  logic       load,
  input  logic [6:0] load_column,
  input  logic       shift,
  output logic [6:0] head,
  output logic       head_valid
);

  logic [4:0]                 used_q;
  logic [CAND_LINES-1:0]      entry_enable;
  logic [CAND_LINES-1:0]      entry_clk;
  logic [CAND_LINES-1:0][6:0] entry_q;
  logic [CAND_LINES-1:0][6:0] entry_next;

  // Entries in use
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      used_q <= '0;
    end else if (load) begin
      used_q <= used_q + 5'd1;
    end else if (shift && used_q != 5'd0) begin
      used_q <= used_q - 5'd1;
    end
  end

  assign head       = entry_q[0];
  assign head_valid = used_q != 5'd0;

  // Entries, each behind its own clock gate
  for (genvar k = 0; k < CAND_LINES; k++) begin : g_entry
    if (k == CAND_LINES - 1) begin : g_tail
      assign entry_next[k] = 7'd0;
    end else begin : g_inner
      assign entry_next[k] = entry_q[k + 1];
    end

    assign entry_enable[k] = !rst_n || shift || (load && used_q == 5'(k));

    maia_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable[k]),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      if (!rst_n) begin
        entry_q[k] <= '0;
      end else if (shift) begin
        entry_q[k] <= entry_next[k];
      end else begin
        entry_q[k] <= load_column;
      end
    end
  end

endmodule
