// Summary receiver of one quadrant.
// The four header words go into registers and the 256 row summaries into
// the quadrant's summary macro at their row address. Once the last row is
// in, the receiver is full, the macro port passes to the allocator, and
// sum_ready stays low until the allocator releases the quadrant.
module maia_summary_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  // summary link
  input  logic        sum_valid,
  input  logic [63:0] sum_data,
  output logic        sum_ready,

  // allocator
  input  logic        alloc_release,
  input  logic        alloc_read,
  input  logic [7:0]  alloc_row,
  output logic        full,
  output logic [63:0] header0,
  output logic [63:0] header1,
  output logic [63:0] header2,
  output logic [63:0] header3,
  output logic [63:0] summary_data
);

  localparam logic [8:0] SECTOR_WORDS = 9'd260;

  logic        valid_in_q;
  logic [63:0] data_in_q;
  logic        ready_seen_q;
  logic        sum_ready_q;
  logic        take;

  logic [8:0]  words_left_q;
  logic        in_header_q;
  logic [1:0]  header_index_q;
  logic [7:0]  row_q;
  logic        full_q;

  logic [3:0]  header_load;
  logic [3:0]  header_clk;
  logic [3:0][63:0] header_q;

  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;

  // Link input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_in_q   <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      valid_in_q   <= sum_valid;
      ready_seen_q <= sum_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    data_in_q <= sum_data;
  end

  // A word registered here was transferred if ready was high at the port
  // in the same cycle.
  assign take = valid_in_q && ready_seen_q;

  // Ready
  // The partition sees sum_ready through its own input register and keeps
  // each word for two cycles, so ready is never high in two cycles running.
  // We also learn of a transfer only a cycle after it, so ready stays low
  // once the transfers that may already have happened reach the sector's
  // 260 words. This keeps the next sector's header out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_ready_q <= 1'b0;
    end else begin
      sum_ready_q <= !sum_ready_q && !full_q && words_left_q > {8'd0, take};
    end
  end

  assign sum_ready = sum_ready_q;

  // Word position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_left_q   <= SECTOR_WORDS;
      in_header_q    <= 1'b1;
      header_index_q <= '0;
      row_q          <= '0;
      full_q         <= 1'b0;
    end else if (full_q) begin
      if (alloc_release) begin
        words_left_q   <= SECTOR_WORDS;
        in_header_q    <= 1'b1;
        header_index_q <= '0;
        row_q          <= '0;
        full_q         <= 1'b0;
      end
    end else if (take) begin
      words_left_q <= words_left_q - 9'd1;

      if (in_header_q) begin
        header_index_q <= header_index_q + 2'd1;
        if (header_index_q == 2'd3) begin
          in_header_q <= 1'b0;
        end
      end else begin
        row_q <= row_q + 8'd1;
        if (row_q == 8'd255) begin
          full_q <= 1'b1;
        end
      end
    end
  end

  assign full = full_q;

  // Header registers
  for (genvar k = 0; k < 4; k++) begin : g_header
    assign header_load[k] = take && in_header_q && header_index_q == k;

    maia_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (header_load[k]),
      .test_enable (scan_enable),
      .gated_clk   (header_clk[k])
    );

    always_ff @(posedge header_clk[k]) begin
      header_q[k] <= data_in_q;
    end
  end

  assign header0 = header_q[0];
  assign header1 = header_q[1];
  assign header2 = header_q[2];
  assign header3 = header_q[3];

  // Summary macro
  assign macro_enable  = full_q ? alloc_read : take && !in_header_q;
  assign macro_write   = !full_q;
  assign macro_address = full_q ? alloc_row : row_q;

  maia_sram_256x64 u_summary (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (data_in_q),
    .read_data  (summary_data)
  );

endmodule
