// Spare allocator of the top level. It takes the full receivers one quadrant
// at a time, fills the candidate table in one sweep of the summary macro,
// decides the table's columns one sweep a line and writes the quadrant's
// section into the record buffer. Each line sweep evaluates both outcomes of
// the line before it side by side, so a line costs exactly 256 cycles.
module maia_allocator #(
  parameter int CAND_LINES = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_enable,

  input  logic [3:0]        rx_full,
  input  logic [3:0][63:0]  rx_header0,
  input  logic [3:0][63:0]  rx_header1,
  input  logic [3:0][63:0]  rx_header2,
  input  logic [3:0][63:0]  rx_header3,
  output logic [3:0]        alloc_release,

  output logic              sum_read,
  output logic [1:0]        sum_quadrant,
  output logic [7:0]        sum_row,
  // The class counts of the row ([56:33]) take no part in the allocation
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]       sum_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [7:0]        rec_free,
  output logic              rec_write,
  output logic [6:0]        rec_address,
  output logic [63:0]       rec_data,
  output logic              rec_commit,
  output logic [4:0]        rec_entries,

  output logic              busy,
  output logic [3:0]        in_record,
  output logic              result_valid,
  output logic [1:0]        result_quadrant,
  output logic [2:0]        result_verdict,
  output logic [4:0]        result_lines,
  output logic [3:0]        result_rows,
  output logic [3:0]        result_cols,
  output logic [9:0]        result_ecc,
  output logic [15:0]       result_sector,
  output logic [15:0]       result_search_cycles
);

  localparam logic [2:0] REPAIRED   = 3'd0;
  localparam logic [2:0] ROWS_OVER  = 3'd1;
  localparam logic [2:0] COLS_OVER  = 3'd2;
  localparam logic [2:0] TABLE_FULL = 3'd3;
  localparam logic [2:0] NO_REPAIR  = 3'd4;

  localparam logic [4:0] LINES_MAX    = 5'd31;
  localparam logic [7:0] SECTION_MAX  = 8'd31;
  localparam logic [7:0] LAST_ROW     = 8'd255;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    CHECK,
    FILL,
    FILL_DRAIN,
    TABLE,
    PREPARE,
    SEARCH,
    FINAL,
    SPACE,
    RECORD,
    RECORD_DRAIN,
    COLUMNS,
    HEADER,
    COMMIT
  } state_t;

  typedef enum logic [1:0] {
    SWEEP_FILL,
    SWEEP_SEARCH,
    SWEEP_RECORD
  } sweep_t;

  state_t       state;
  state_t       state_next;
  sweep_t       sweep;
  logic [1:0]   quadrant;
  logic         take;
  logic         pick_valid;
  logic [1:0]   pick_quadrant;
  logic [2:0]   verdict;
  logic [4:0]   lines;
  logic [4:0]   read_line;
  logic [15:0]  search_cycles;

  // Header of the quadrant
  logic [15:0]  sector;
  logic [15:0]  sector_q;
  logic [2:0]   fail_classes;
  logic [3:0]   spare_rows;
  logic [3:0]   spare_cols;
  logic [8:0]   ecc_budget;
  logic [8:0]   ecc_budget_q;
  logic [8:0]   must_rows;
  logic [7:0]   must_cols;
  logic [127:0] must_mask;
  logic [15:0]  hard_count;
  logic [15:0]  soft_count;
  logic [15:0]  marginal_count;
  logic [15:0]  fails;
  logic         rows_over;
  logic         cols_over;
  logic [3:0]   rows_left;
  logic [3:0]   cols_left;
  logic [3:0]   rows_left_q;
  logic [3:0]   cols_left_q;
  logic         rows_over_q;
  logic         cols_over_q;

  // Summary pipeline
  logic         d1_valid;
  logic         d1_first;
  logic         d1_last;
  logic [7:0]   d1_row;
  logic         e1_valid;
  logic         e1_first;
  logic         e1_last;
  logic [7:0]   e1_row;
  logic [32:0]  summary;
  logic [1:0][15:0] word_field;
  logic [3:0][5:0]  slot_position;
  logic         e2_valid;
  logic         e2_first;
  logic         e2_last;
  logic [7:0]   e2_row;
  logic         e2_must;
  logic [1:0][1:0] e2_count;
  logic [1:0][1:0] e2_eligible;
  logic [1:0][3:0] in_set;
  logic [1:0]   needed;
  logic [1:0][1:0] ecc_words;
  logic         e3_valid;
  logic         e3_first;
  logic         e3_last;
  logic [7:0]   e3_row;
  logic         e3_must;
  logic [1:0]   e3_needed;
  logic [1:0][1:0] e3_ecc;

  // Column set under evaluation
  logic [127:0]     column_set;
  logic             boundary;
  logic             fill_row;
  logic [3:0][5:0]  update_position;
  logic [3:0]       update_enable;
  logic [3:0][63:0] update_bits;
  logic [1:0][63:0] set_bits;
  logic [1:0][63:0] clear_bits;
  logic [6:0]       extra_column;
  logic             extra_valid;
  logic [6:0]       current_column;
  logic             current_valid;
  logic [6:0]       head;
  logic             head_valid;

  // Table fill and column scan
  logic         find_run;
  logic         find_hit;
  logic [6:0]   find_column;
  logic         column_hit;
  logic [6:0]   column_index;
  logic         find_empty;
  logic         table_load;

  // Sweep totals and decisions, lane 1 with the extra line and lane 0 without
  logic         count_valid;
  logic         count_done;
  logic [1:0][4:0] need;
  logic [1:0][9:0] ecc;
  logic [1:0][3:0] n1;
  logic [1:0][3:0] n2;
  logic         feasible_done;
  logic [1:0]   feasible;
  logic [1:0][3:0] k2;
  logic [1:0][3:0] k1;
  logic [1:0][9:0] ecc_left;
  logic         decision;
  logic         set_feasible;
  logic [4:0]   result_line;
  logic [4:0]   chosen_count;
  logic         final_done;
  logic [3:0]   final_k2;
  logic [3:0]   final_k1;
  logic [9:0]   final_ecc_left;

  // Section
  logic         record_row;
  logic         relief_two;
  logic         relief_one;
  logic         spare_row;
  logic [3:0]   taken_two;
  logic [3:0]   taken_one;
  logic [6:0]   base;
  logic [6:0]   pointer;
  logic [3:0]   rows_used;
  logic [3:0]   cols_used;
  logic [9:0]   ecc_field;
  logic [63:0]  section_header;
  logic [3:0]   record_next;

  function automatic logic [63:0] decode64(input logic enable, input logic [5:0] position);
    logic [7:0] high;
    logic [7:0] low;
    high = 8'b1 << position[5:3];
    low  = 8'b1 << position[2:0];
    for (int i = 0; i < 64; i++) begin
      decode64[i] = enable && high[i / 8] && low[i % 8];
    end
  endfunction

  // Quadrant order
  assign take = state == IDLE && pick_valid;

  maia_alloc_order u_order (
    .clk           (clk),
    .rst_n         (rst_n),
    .rx_full       (rx_full),
    .in_record     (in_record),
    .take          (take),
    .take_quadrant (pick_quadrant),
    .pick_valid    (pick_valid),
    .pick_quadrant (pick_quadrant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quadrant <= '0;
    end else if (take) begin
      quadrant <= pick_quadrant;
    end
  end

  // Header fields
  // The receiver holds its header while rx_full is high, so the must-repair
  // mask is read straight from it whenever it is needed.
  assign sector       = rx_header0[quadrant][15:0];
  assign fail_classes = rx_header0[quadrant][30:28];
  assign spare_rows   = rx_header0[quadrant][37:34];
  assign spare_cols   = rx_header0[quadrant][41:38];
  assign ecc_budget   = rx_header0[quadrant][50:42];
  assign must_rows    = rx_header0[quadrant][59:51];
  assign must_mask    = {rx_header2[quadrant], rx_header1[quadrant]};
  assign must_cols    = rx_header3[quadrant][55:48];

  assign rows_over = must_rows > {5'd0, spare_rows};
  assign cols_over = must_cols > {4'd0, spare_cols};
  assign rows_left = spare_rows - must_rows[3:0];
  assign cols_left = spare_cols - must_cols[3:0];

  assign hard_count     = fail_classes[0] ? rx_header3[quadrant][15:0] : 16'd0;
  assign soft_count     = fail_classes[1] ? rx_header3[quadrant][31:16] : 16'd0;
  assign marginal_count = fail_classes[2] ? rx_header3[quadrant][47:32] : 16'd0;

  // Settings kept for the allocation, loaded in the cycle after the take so
  // that the wide header multiplexer stays off the control paths. The fail
  // count takes two cycles, one addition each.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_q     <= '0;
      ecc_budget_q <= '0;
      rows_left_q  <= '0;
      cols_left_q  <= '0;
      rows_over_q  <= 1'b0;
      cols_over_q  <= 1'b0;
      fails        <= '0;
    end else if (state == LOAD) begin
      sector_q     <= sector;
      ecc_budget_q <= ecc_budget;
      rows_left_q  <= rows_left;
      cols_left_q  <= cols_left;
      rows_over_q  <= rows_over;
      cols_over_q  <= cols_over;
      fails        <= hard_count + soft_count;
    end else if (state == CHECK) begin
      fails <= fails + marginal_count;
    end
  end

  // State machine
  always_comb begin
    state_next = state;
    unique case (state)
      IDLE: begin
        if (pick_valid) begin
          state_next = LOAD;
        end
      end
      LOAD: begin
        state_next = CHECK;
      end
      CHECK: begin
        if (rows_over_q || cols_over_q) begin
          state_next = SPACE;
        end else begin
          state_next = FILL;
        end
      end
      FILL: begin
        if (sum_row == LAST_ROW) begin
          state_next = FILL_DRAIN;
        end
      end
      FILL_DRAIN: begin
        if (e1_valid && e1_last) begin
          state_next = TABLE;
        end
      end
      TABLE: begin
        if (find_empty || lines == LINES_MAX) begin
          state_next = lines > 5'(CAND_LINES) ? SPACE : PREPARE;
        end
      end
      PREPARE: begin
        state_next = SEARCH;
      end
      SEARCH: begin
        if (sum_row == LAST_ROW && read_line == lines) begin
          state_next = FINAL;
        end
      end
      FINAL: begin
        if (final_done) begin
          state_next = SPACE;
        end
      end
      SPACE: begin
        // This state comes at least three cycles after the last rec_commit,
        // so a buffer that registers rec_free has already counted it.
        if (rec_free >= SECTION_MAX) begin
          state_next = verdict == REPAIRED ? RECORD : HEADER;
        end
      end
      RECORD: begin
        if (sum_row == LAST_ROW) begin
          state_next = RECORD_DRAIN;
        end
      end
      RECORD_DRAIN: begin
        if (e3_valid && e3_last) begin
          state_next = COLUMNS;
        end
      end
      COLUMNS: begin
        if (find_empty) begin
          state_next = HEADER;
        end
      end
      HEADER: begin
        state_next = COMMIT;
      end
      COMMIT: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  assign busy = state != IDLE;

  // Verdict
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict <= REPAIRED;
    end else if (state == CHECK && rows_over_q) begin
      verdict <= ROWS_OVER;
    end else if (state == CHECK && cols_over_q) begin
      verdict <= COLS_OVER;
    end else if (state == TABLE && state_next == SPACE) begin
      verdict <= TABLE_FULL;
    end else if (state == FINAL && final_done) begin
      verdict <= set_feasible && chosen_count <= {1'b0, cols_left_q} ? REPAIRED : NO_REPAIR;
    end
  end

  // Summary reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_read  <= 1'b0;
      sum_row   <= '0;
      read_line <= '0;
    end else begin
      sum_read <= state_next == FILL || state_next == SEARCH || state_next == RECORD;
      if (state == FILL || state == SEARCH || state == RECORD) begin
        sum_row <= sum_row + 8'd1;
      end else begin
        sum_row <= '0;
      end
      if (state != SEARCH) begin
        read_line <= '0;
      end else if (sum_row == LAST_ROW) begin
        read_line <= read_line + 5'd1;
      end
    end
  end

  assign sum_quadrant = quadrant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= SWEEP_FILL;
    end else if (state == CHECK) begin
      sweep <= SWEEP_FILL;
    end else if (state == PREPARE) begin
      sweep <= SWEEP_SEARCH;
    end else if (state == SPACE) begin
      sweep <= SWEEP_RECORD;
    end
  end

  // From the first read of line 0 to the first read of the final sweep
  always_ff @(posedge clk) begin
    if (!rst_n || take) begin
      search_cycles <= '0;
    end else if (state == SEARCH && read_line != lines) begin
      search_cycles <= search_cycles + 16'd1;
    end
  end

  // Read data and its row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      d1_first <= 1'b0;
      d1_last  <= 1'b0;
      d1_row   <= '0;
    end else begin
      d1_valid <= sum_read;
      d1_first <= sum_row == 8'd0;
      d1_last  <= sum_row == LAST_ROW;
      d1_row   <= sum_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e1_first <= 1'b0;
      e1_last  <= 1'b0;
      e1_row   <= '0;
      summary  <= '0;
    end else begin
      e1_valid <= d1_valid;
      e1_first <= d1_first;
      e1_last  <= d1_last;
      e1_row   <= d1_row;
      summary  <= sum_data[32:0];
    end
  end

  // Word fields: [1:0] count, [7:2] and [14:9] positions, [8] and [15] eligible
  assign word_field = summary[32:1];

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_position[slot] = slot[0] ? word_field[slot / 2][14:9] : word_field[slot / 2][7:2];
    end
  end

  // Candidate columns of a row for the table fill
  assign fill_row = e1_valid && sweep == SWEEP_FILL && !summary[0];

  // Set changes at the end of a search sweep. The line decided meanwhile is
  // added if it was chosen, and the next line is taken out. This happens when
  // the sweep's last row leaves the first selection stage, the only stage
  // that reads the set.
  assign boundary = state == PREPARE || (e1_valid && e1_last && sweep == SWEEP_SEARCH);

  // In a fill row slots 0 to 3 set bits. At a boundary slots 0 and 2 set the
  // decided line and slots 1 and 3 clear the next one, so the four decoders
  // serve both.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      update_position[slot] = slot_position[slot];
      if (slot[0]) begin
        update_enable[slot] = fill_row && word_field[slot / 2][1:0] == 2'd2;
      end else begin
        update_enable[slot] = fill_row && (word_field[slot / 2][1:0] == 2'd2
                            || (word_field[slot / 2][1:0] == 2'd1 && !word_field[slot / 2][8]));
      end
    end
    if (boundary) begin
      update_position[0] = extra_column[5:0];
      update_position[1] = head[5:0];
      update_position[2] = extra_column[5:0];
      update_position[3] = head[5:0];
      update_enable[0]   = extra_valid && decision && !extra_column[6];
      update_enable[1]   = head_valid && !head[6];
      update_enable[2]   = extra_valid && decision && extra_column[6];
      update_enable[3]   = head_valid && head[6];
    end
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      update_bits[slot] = decode64(update_enable[slot], update_position[slot]);
    end
    for (int half = 0; half < 2; half++) begin
      set_bits[half]   = update_bits[2 * half] | (boundary ? 64'd0 : update_bits[2 * half + 1]);
      clear_bits[half] = boundary ? update_bits[2 * half + 1] : 64'd0;
    end
  end

  // The must-repair columns join the set for the column scan. No summary
  // names a fail in them, so the evaluation is not changed by them.
  always_ff @(posedge clk) begin
    if (!rst_n || take) begin
      column_set <= '0;
    end else if (state == RECORD_DRAIN) begin
      column_set <= column_set | must_mask;
    end else begin
      column_set <= (column_set | set_bits) & ~clear_bits;
    end
  end

  // Lines around the boundary. The extra line is still undecided when the
  // next sweep starts, and the current line is the one that sweep leaves out.
  always_ff @(posedge clk) begin
    if (!rst_n || take) begin
      extra_column   <= '0;
      extra_valid    <= 1'b0;
      current_column <= '0;
      current_valid  <= 1'b0;
    end else if (boundary) begin
      extra_column   <= current_column;
      extra_valid    <= current_valid;
      current_column <= head;
      current_valid  <= head_valid;
    end
  end

  // Table fill and column scan
  assign find_run     = (state == TABLE && lines != LINES_MAX) || state == COLUMNS;
  assign table_load   = state == TABLE && find_hit && lines < 5'(CAND_LINES);

  maia_alloc_find u_find (
    .clk           (clk),
    .rst_n         (rst_n),
    .run           (find_run),
    .columns       (column_set),
    .hit           (find_hit),
    .column        (find_column),
    .empty         (find_empty)
  );

  maia_alloc_table #(
    .CAND_LINES (CAND_LINES)
  ) u_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .clear       (take),
    .load        (table_load),
    .load_column (find_column),
    .shift       (boundary),
    .head        (head),
    .head_valid  (head_valid)
  );

  // Qualifying columns, saturating at 31
  always_ff @(posedge clk) begin
    if (!rst_n || take) begin
      lines <= '0;
    end else if (state == TABLE && find_hit) begin
      lines <= lines + 5'd1;
    end
  end

  // Membership in the set without and with the extra line
  maia_alloc_select u_select (
    .clk          (clk),
    .rst_n        (rst_n),
    .column_set   (column_set),
    .extra_column (extra_column),
    .extra_valid  (extra_valid),
    .position     (slot_position),
    .in_set       (in_set[0]),
    .in_set_extra (in_set[1])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid    <= 1'b0;
      e2_first    <= 1'b0;
      e2_last     <= 1'b0;
      e2_row      <= '0;
      e2_must     <= 1'b0;
      e2_count    <= '0;
      e2_eligible <= '0;
    end else begin
      e2_valid <= e1_valid;
      e2_first <= e1_first;
      e2_last  <= e1_last;
      e2_row   <= e1_row;
      e2_must  <= summary[0];
      for (int word = 0; word < 2; word++) begin
        e2_count[word]    <= word_field[word][1:0];
        e2_eligible[word] <= {word_field[word][15], word_field[word][8]};
      end
    end
  end

  // Row outcomes
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    maia_alloc_eval u_eval (
      .must      (e2_must),
      .count     (e2_count),
      .eligible  (e2_eligible),
      .in_set    (in_set[lane]),
      .needed    (needed[lane]),
      .ecc_words (ecc_words[lane])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e3_valid  <= 1'b0;
      e3_first  <= 1'b0;
      e3_last   <= 1'b0;
      e3_row    <= '0;
      e3_must   <= 1'b0;
      e3_needed <= '0;
      e3_ecc    <= '0;
    end else begin
      e3_valid  <= e2_valid;
      e3_first  <= e2_first;
      e3_last   <= e2_last;
      e3_row    <= e2_row;
      e3_must   <= e2_must;
      e3_needed <= needed;
      e3_ecc    <= ecc_words;
    end
  end

  // Sweep totals
  assign count_valid = e3_valid && sweep == SWEEP_SEARCH;

  maia_alloc_count u_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid     (count_valid),
    .first     (e3_first),
    .last      (e3_last),
    .needed    (e3_needed),
    .ecc_words (e3_ecc),
    .need      (need),
    .ecc       (ecc),
    .n1        (n1),
    .n2        (n2),
    .done      (count_done)
  );

  maia_alloc_feasible u_feasible (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (count_done),
    .need       (need),
    .ecc        (ecc),
    .n1         (n1),
    .n2         (n2),
    .rows_left  (rows_left_q),
    .ecc_budget (ecc_budget_q),
    .done       (feasible_done),
    .feasible   (feasible),
    .k2         (k2),
    .k1         (k1),
    .ecc_left   (ecc_left)
  );

  // Line decisions
  // decision is the outcome of the extra line of the sweep that just ended,
  // so it selects the lane with or without that line. For line 0 the two
  // lanes are equal.
  assign set_feasible   = feasible[decision];
  assign final_k2       = k2[decision];
  assign final_k1       = k1[decision];
  assign final_ecc_left = ecc_left[decision];

  always_ff @(posedge clk) begin
    if (!rst_n || take) begin
      decision     <= 1'b0;
      chosen_count <= '0;
      result_line  <= '0;
      final_done   <= 1'b0;
    end else if (feasible_done) begin
      if (result_line != lines) begin
        decision     <= !set_feasible;
        chosen_count <= chosen_count + 5'(!set_feasible);
        result_line  <= result_line + 5'd1;
      end else begin
        final_done <= 1'b1;
      end
    end
  end

  // Spare rows of the record sweep
  assign record_row = e3_valid && sweep == SWEEP_RECORD;
  assign relief_two = e3_ecc[0] == 2'd2 && taken_two != final_k2;
  assign relief_one = e3_ecc[0] == 2'd1 && taken_one != final_k1;
  assign spare_row  = e3_must || e3_needed[0] || relief_two || relief_one;

  always_ff @(posedge clk) begin
    if (!rst_n || take) begin
      taken_two <= '0;
      taken_one <= '0;
    end else if (record_row) begin
      taken_two <= taken_two + 4'(relief_two);
      taken_one <= taken_one + 4'(relief_one);
    end
  end

  // Section entries
  // A column entry is written a cycle after its hit, so the must bit lookup
  // gets a cycle of its own. The scan reports empty two cycles after its last
  // hit at the earliest, which keeps the header last.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_hit   <= 1'b0;
      column_index <= '0;
    end else begin
      column_hit   <= state == COLUMNS && find_hit;
      column_index <= find_column;
    end
  end

  assign ecc_field      = verdict == REPAIRED ? final_ecc_left : 10'd0;
  assign section_header = {4'h1, quadrant, sector_q, verdict, lines, rows_used, cols_used, ecc_field, fails};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_write   <= 1'b0;
      rec_address <= '0;
      rec_data    <= '0;
    end else if (record_row && spare_row) begin
      rec_write   <= 1'b1;
      rec_address <= pointer;
      rec_data    <= {4'h2, quadrant, e3_must, 49'd0, e3_row};
    end else if (column_hit) begin
      rec_write   <= 1'b1;
      rec_address <= pointer;
      rec_data    <= {4'h3, quadrant, must_mask[column_index], 50'd0, column_index};
    end else if (state == HEADER) begin
      rec_write   <= 1'b1;
      rec_address <= base;
      rec_data    <= section_header;
    end else begin
      rec_write   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer   <= 7'd1;
      rows_used <= '0;
      cols_used <= '0;
    end else if (take) begin
      pointer   <= base + 7'd1;
      rows_used <= '0;
      cols_used <= '0;
    end else if (record_row && spare_row) begin
      pointer   <= pointer + 7'd1;
      rows_used <= rows_used + 4'd1;
    end else if (column_hit) begin
      pointer   <= pointer + 7'd1;
      cols_used <= cols_used + 4'd1;
    end
  end

  // Commit, and our copy of the buffer's committed pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base        <= '0;
      rec_commit  <= 1'b0;
      rec_entries <= '0;
    end else begin
      rec_commit <= state == COMMIT;
      if (state == COMMIT) begin
        base        <= pointer;
        rec_entries <= 5'(pointer - base);
      end
    end
  end

  // Release and record membership
  assign record_next = in_record | 4'b0001 << quadrant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_release <= '0;
      in_record     <= '0;
    end else begin
      alloc_release <= state == COMMIT ? 4'b0001 << quadrant : 4'b0000;
      if (state == COMMIT) begin
        in_record <= record_next == 4'hF ? 4'h0 : record_next;
      end
    end
  end

  // Result
  // The fields are read from the allocation's own registers, which hold
  // through the cycle of the pulse even when the next quadrant is taken in it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= state == COMMIT;
    end
  end

  assign result_quadrant      = quadrant;
  assign result_verdict       = verdict;
  assign result_lines         = lines;
  assign result_rows          = rows_used;
  assign result_cols          = cols_used;
  assign result_ecc           = ecc_field;
  assign result_sector        = sector_q;
  assign result_search_cycles = search_cycles;

endmodule
