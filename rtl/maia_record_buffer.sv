// Record buffer: a 128-entry circular buffer in the record macro.
// The allocator writes entries at its own addresses and commits them a
// section at a time. Its writes always win the single macro port, and the
// transmitter side reads committed entries in the cycles the allocator
// leaves free, into a two-entry queue in front of the transmitter.
module maia_record_buffer (
  input  logic        clk,
  input  logic        rst_n,

  // allocator
  input  logic        rec_write,
  input  logic [6:0]  rec_address,
  input  logic [63:0] rec_data,
  input  logic        rec_commit,
  input  logic [4:0]  rec_entries,
  output logic [7:0]  rec_free,

  // transmitter
  output logic        entry_valid,
  output logic [63:0] entry_data,
  input  logic        entry_pop,
  output logic        has_entries
);

  localparam logic [7:0] BUFFER_ENTRIES = 8'd128;

  logic [7:0]       free_q;
  logic [7:0]       free_next;
  logic [6:0]       read_pointer_q;
  logic             read_issue;
  logic             read_pending_q;

  logic [1:0][63:0] slot_q;
  logic             slot_write_q;
  logic             slot_read_q;
  logic [1:0]       slot_count_q;

  logic             macro_enable;
  logic [6:0]       macro_address;
  logic [63:0]      macro_read_data;

  // Read side
  // Reads are counted against the queue with the one in flight, from
  // registers only, so a pop in the same cycle is not used to read ahead.
  assign read_issue = !rec_write && free_q != BUFFER_ENTRIES && {1'b0, slot_count_q} + {2'b00, read_pending_q} < 3'd2;

  // An entry is free again once it has been read, because the queue keeps
  // its copy.
  always_comb begin
    free_next = free_q;
    if (rec_commit) begin
      free_next = free_next - {3'b000, rec_entries};
    end
    if (read_issue) begin
      free_next = free_next + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q         <= BUFFER_ENTRIES;
      read_pointer_q <= '0;
      read_pending_q <= 1'b0;
    end else begin
      free_q         <= free_next;
      read_pending_q <= read_issue;
      if (read_issue) begin
        read_pointer_q <= read_pointer_q + 7'd1;
      end
    end
  end

  assign rec_free = free_q;

  // Record macro
  assign macro_enable  = rec_write || read_issue;
  assign macro_address = rec_write ? rec_address : read_pointer_q;

  maia_sram_128x64 u_record (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (rec_write),
    .address    (macro_address),
    .write_data (rec_data),
    .read_data  (macro_read_data)
  );

  // Entry queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_write_q <= 1'b0;
      slot_read_q  <= 1'b0;
      slot_count_q <= '0;
    end else begin
      if (read_pending_q) begin
        slot_write_q <= !slot_write_q;
      end
      if (entry_pop) begin
        slot_read_q <= !slot_read_q;
      end
      slot_count_q <= slot_count_q + {1'b0, read_pending_q} - {1'b0, entry_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      slot_q[slot_write_q] <= macro_read_data;
    end
  end

  assign entry_valid = slot_count_q != 2'd0;
  assign entry_data  = slot_q[slot_read_q];
  assign has_entries = free_q != BUFFER_ENTRIES || slot_count_q != 2'd0 || read_pending_q;

endmodule
