// Fuse transmitter.
// Each committed entry is sent as two words, bits 31:0 first, and every
// word goes through the CRC as it enters the output stage. Section headers
// give the number of spare entries that follow, so we know where the fourth
// section ends and send the closing word with the record number and CRC.
// The output stage is a register and a skid register, so fuse_ready only
// reaches the output stage itself.
module maia_fuse_tx (
  input  logic        clk,
  input  logic        rst_n,

  // record buffer
  input  logic        entry_valid,
  input  logic [63:0] entry_data,
  output logic        entry_pop,
  input  logic        buffer_has_entries,

  // fuse link
  output logic        fuse_valid,
  input  logic        fuse_ready,
  output logic        fuse_last,
  output logic [31:0] fuse_data,

  // status
  output logic        words_pending,
  output logic [15:0] records_closed
);

  localparam logic [3:0] SECTION_HEADER = 4'h1;

  logic        high_half_q;
  logic [2:0]  section_count_q;
  logic [4:0]  entries_left_q;
  logic        closing_q;
  logic [15:0] record_number_q;
  logic [15:0] crc_value;

  logic        stage_ready;
  logic        push_entry_word;
  logic        push_closing;
  logic        push;
  logic [31:0] entry_word;
  logic [31:0] push_word;

  logic        is_header;
  logic [2:0]  sections_next;
  logic [4:0]  entries_left_next;

  logic        fuse_valid_q;
  logic        fuse_last_q;
  logic [31:0] fuse_data_q;
  logic        skid_valid_q;
  logic        skid_last_q;
  logic [31:0] skid_data_q;
  logic        output_load;
  logic        closing_sent_q;
  logic [15:0] records_closed_q;

  // Word selection
  assign stage_ready     = !skid_valid_q;
  assign entry_word      = high_half_q ? entry_data[63:32] : entry_data[31:0];
  assign push_entry_word = stage_ready && entry_valid && !closing_q;
  assign push_closing    = stage_ready && closing_q;
  assign push            = push_entry_word || push_closing;
  assign push_word       = closing_q ? {record_number_q, crc_value} : entry_word;
  assign entry_pop       = push_entry_word && high_half_q;

  // Section tracking
  assign is_header         = entry_data[63:60] == SECTION_HEADER;
  assign sections_next     = is_header ? section_count_q + 3'd1 : section_count_q;
  assign entries_left_next = is_header ? {1'b0, entry_data[33:30]} + {1'b0, entry_data[29:26]} : entries_left_q - 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_half_q     <= 1'b0;
      section_count_q <= '0;
      entries_left_q  <= '0;
      closing_q       <= 1'b0;
      record_number_q <= '0;
    end else begin
      if (push_entry_word) begin
        high_half_q <= !high_half_q;
      end

      if (entry_pop) begin
        entries_left_q  <= entries_left_next;
        section_count_q <= sections_next;
        if (entries_left_next == 5'd0 && sections_next == 3'd4) begin
          closing_q       <= 1'b1;
          section_count_q <= '0;
        end
      end

      if (push_closing) begin
        closing_q       <= 1'b0;
        record_number_q <= record_number_q + 16'd1;
      end
    end
  end

  // Record CRC
  maia_crc16 #(
    .DATA_WIDTH (32)
  ) u_crc (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (push_closing),
    .update (push_entry_word),
    .data   (entry_word),
    .crc    (crc_value)
  );

  // Output stage
  assign output_load = !fuse_valid_q || fuse_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fuse_valid_q <= 1'b0;
      fuse_last_q  <= 1'b0;
      fuse_data_q  <= '0;
      skid_valid_q <= 1'b0;
      skid_last_q  <= 1'b0;
      skid_data_q  <= '0;
    end else if (output_load) begin
      if (skid_valid_q) begin
        fuse_valid_q <= 1'b1;
        fuse_last_q  <= skid_last_q;
        fuse_data_q  <= skid_data_q;
        skid_valid_q <= 1'b0;
      end else begin
        fuse_valid_q <= push;
        if (push) begin
          fuse_last_q <= push_closing;
          fuse_data_q <= push_word;
        end
      end
    end else if (push) begin
      skid_valid_q <= 1'b1;
      skid_last_q  <= push_closing;
      skid_data_q  <= push_word;
    end
  end

  assign fuse_valid = fuse_valid_q;
  assign fuse_last  = fuse_last_q;
  assign fuse_data  = fuse_data_q;

  // Records closed at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing_sent_q   <= 1'b0;
      records_closed_q <= '0;
    end else begin
      closing_sent_q <= fuse_valid_q && fuse_ready && fuse_last_q;
      if (closing_sent_q) begin
        records_closed_q <= records_closed_q + 16'd1;
      end
    end
  end

  assign records_closed = records_closed_q;
  assign words_pending  = fuse_valid_q || skid_valid_q || closing_q || entry_valid || buffer_has_entries;

endmodule
