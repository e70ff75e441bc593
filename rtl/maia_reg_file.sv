// Registers, settings sets and the commit sequencer.
// Software writes the shadow set, and a commit copies it into the pending
// set. We then hold every partition (cfg_hold), wait until any sector opened
// before the hold shows in stat_sector, and take one more than the highest
// open sector as the apply-from sector. From then on each quadrant's bus
// carries the pending set once its next sector is the apply-from sector or
// later, and when every quadrant has opened that sector the pending set
// becomes the active set.
module maia_reg_file (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,

  // access from the register port
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [7:0]       access_address,
  input  logic [31:0]      access_write_data,
  output logic [31:0]      access_read_data,

  // partitions
  input  logic [3:0][15:0] stat_sector,
  output logic [3:0]       cfg_hold,
  output logic [3:0][34:0] cfg_settings,

  // status
  input  logic [3:0]       rx_full,
  input  logic [3:0]       in_record,
  input  logic             alloc_busy,
  input  logic             fuse_pending,
  input  logic [15:0]      records_closed,

  // allocation results
  input  logic             result_valid,
  input  logic [1:0]       result_quadrant,
  input  logic [2:0]       result_verdict,
  input  logic [4:0]       result_lines,
  input  logic [3:0]       result_rows,
  input  logic [3:0]       result_cols,
  input  logic [9:0]       result_ecc,
  input  logic [15:0]      result_sector,
  input  logic [15:0]      result_search_cycles
);

  // Register indices
  localparam logic [7:0] INDEX_ID      = 8'h00;
  localparam logic [7:0] INDEX_TRIALS  = 8'h01;
  localparam logic [7:0] INDEX_THRESH  = 8'h02;
  localparam logic [7:0] INDEX_POLICY  = 8'h03;
  localparam logic [7:0] INDEX_SPARES  = 8'h04;
  localparam logic [7:0] INDEX_COMMIT  = 8'h05;
  localparam logic [7:0] INDEX_STATUS  = 8'h06;
  localparam logic [7:0] INDEX_ERROR   = 8'h07;

  localparam logic [31:0] BLOCK_ID = 32'h4D42_4952;

  // A settings set is packed as in header word H0 bits 50:16:
  // trials [3:0], hard [7:4], soft [11:8], fail classes [14:12],
  // ECC classes [17:15], spare rows [21:18], spare columns [25:22],
  // ECC budget [34:26].

  // Commit timing, in cycles from the first cycle of cfg_hold
  localparam logic [3:0] HOLD_SAMPLE  = 4'd9;
  localparam logic [3:0] HOLD_RELEASE = 4'd13;

  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_HOLD,
    COMMIT_APPLY
  } commit_state_t;

  logic                 write_access;
  logic                 read_access;
  logic                 mapped;
  logic                 commit_request;
  logic                 commit_accept;
  logic                 commit_refuse;
  logic                 commit_done;

  logic [34:0]          shadow_q;
  logic [34:0]          shadow_next;
  logic                 shadow_load;
  logic [34:0]          pending_q;
  logic [34:0]          active_q;
  logic [3:0][34:0]     bus_q;
  logic                 bus_load;

  commit_state_t        commit_state_q;
  logic [3:0]           hold_count_q;
  logic [3:0]           hold_q;
  logic                 pending_valid_q;
  logic                 select_valid_q;
  logic [15:0]          apply_from_q;

  logic [3:0][15:0]     sector_q;
  logic [3:0][3:0]      after_q;
  logic [3:0][15:0]     next_sector_q;
  logic [15:0]          apply_from_next;
  logic [3:0][15:0]     sector_diff_q;
  logic [3:0]           quad_opened;
  logic [3:0]           quad_next_new;

  logic [1:0]           error_q;
  logic [31:0]          read_value;
  logic [31:0]          read_data_q;

  logic [3:0][31:0]     verdict_q;
  logic [3:0][31:0]     search_q;

  // Access decode
  assign write_access = access_valid && access_write;
  assign read_access  = access_valid && !access_write;
  assign mapped       = access_address < 8'h10;

  assign commit_request = write_access && access_address == INDEX_COMMIT && access_write_data[0];
  assign commit_accept  = commit_request && commit_state_q == COMMIT_IDLE;
  assign commit_refuse  = commit_request && commit_state_q != COMMIT_IDLE;

  // Shadow set
  always_comb begin
    shadow_next = shadow_q;
    case (access_address)
      INDEX_TRIALS: begin
        shadow_next[3:0] = access_write_data[3:0];
      end
      INDEX_THRESH: begin
        shadow_next[7:4]  = access_write_data[3:0];
        shadow_next[11:8] = access_write_data[11:8];
      end
      INDEX_POLICY: begin
        shadow_next[14:12] = access_write_data[2:0];
        shadow_next[17:15] = access_write_data[10:8];
      end
      INDEX_SPARES: begin
        shadow_next[21:18] = access_write_data[3:0];
        shadow_next[25:22] = access_write_data[11:8];
        shadow_next[34:26] = access_write_data[24:16];
      end
      default: begin
      end
    endcase
  end

  assign shadow_load = write_access && access_address >= INDEX_TRIALS && access_address <= INDEX_SPARES;

  maia_settings_bank u_shadow (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .load        (shadow_load),
    .data_in     (shadow_next),
    .data_out    (shadow_q)
  );

  // Pending and active sets
  maia_settings_bank u_pending (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .load        (commit_accept),
    .data_in     (shadow_q),
    .data_out    (pending_q)
  );

  maia_settings_bank u_active (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .load        (commit_done),
    .data_in     (pending_q),
    .data_out    (active_q)
  );

  // Open sectors
  // Sector numbers compare in serial-number order, in which 0xFFFF before
  // sector 0 reads as -1. Every pair is compared in one cycle and the
  // winner picked in the next. Equal sectors may both win, which is
  // harmless because their values are the same.
  function automatic logic sector_after(input logic [15:0] a, input logic [15:0] b);
    return $signed(a - b) > 16'sd0;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_q <= {4{16'hFFFF}};
    end else begin
      sector_q <= stat_sector;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_q       <= '0;
      next_sector_q <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        next_sector_q[i] <= sector_q[i] + 16'd1;
        for (int j = 0; j < 4; j++) begin
          after_q[i][j] <= i != j && sector_after(sector_q[i], sector_q[j]);
        end
      end
    end
  end

  always_comb begin
    apply_from_next = '0;
    for (int i = 0; i < 4; i++) begin
      if (!(after_q[0][i] || after_q[1][i] || after_q[2][i] || after_q[3][i])) begin
        apply_from_next = apply_from_next | next_sector_q[i];
      end
    end
  end

  // Position of each quadrant against the apply-from sector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_diff_q <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        sector_diff_q[q] <= sector_q[q] - apply_from_q;
      end
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_quad_position
    assign quad_opened[q]   = !sector_diff_q[q][15];
    assign quad_next_new[q] = !sector_diff_q[q][15] || sector_diff_q[q] == 16'hFFFF;
  end

  // Commit sequencer
  // The sector numbers used at HOLD_SAMPLE were registered at cycle 8 of
  // the hold. The buses change at cycle 12 and the hold ends after cycle
  // 13, so a partition sees the new bus two cycles before the hold drops
  // and the hold lasts 14 cycles.
  assign commit_done = commit_state_q == COMMIT_APPLY && select_valid_q && &quad_opened;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_state_q  <= COMMIT_IDLE;
      hold_count_q    <= '0;
      hold_q          <= '0;
      pending_valid_q <= 1'b0;
      select_valid_q  <= 1'b0;
      apply_from_q    <= '0;
    end else begin
      select_valid_q <= pending_valid_q;

      case (commit_state_q)
        COMMIT_IDLE: begin
          if (commit_accept) begin
            commit_state_q <= COMMIT_HOLD;
            hold_count_q   <= '0;
            hold_q         <= 4'hF;
          end
        end

        COMMIT_HOLD: begin
          hold_count_q <= hold_count_q + 4'd1;

          if (hold_count_q == HOLD_SAMPLE) begin
            apply_from_q    <= apply_from_next;
            pending_valid_q <= 1'b1;
          end

          if (hold_count_q == HOLD_RELEASE) begin
            hold_q         <= '0;
            commit_state_q <= COMMIT_APPLY;
          end
        end

        COMMIT_APPLY: begin
          if (commit_done) begin
            pending_valid_q <= 1'b0;
            select_valid_q  <= 1'b0;
            commit_state_q  <= COMMIT_IDLE;
          end
        end

        default: begin
          commit_state_q <= COMMIT_IDLE;
        end
      endcase
    end
  end

  assign cfg_hold = hold_q;

  // Settings buses
  assign bus_load = select_valid_q;

  for (genvar q = 0; q < 4; q++) begin : g_bus
    logic [34:0] bus_next;

    assign bus_next = quad_next_new[q] ? pending_q : active_q;

    maia_settings_bank u_bus (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_enable (scan_enable),
      .load        (bus_load),
      .data_in     (bus_next),
      .data_out    (bus_q[q])
    );
  end

  assign cfg_settings = bus_q;

  // Allocation results
  for (genvar q = 0; q < 4; q++) begin : g_result
    logic        result_load;
    logic        result_clk;
    logic [31:0] verdict_value;
    logic [31:0] search_value;
    logic [31:0] verdict_reg;
    logic [31:0] search_reg;

    assign result_load = result_valid && result_quadrant == q;

    assign verdict_value = {result_sector, result_cols, result_rows, result_lines, result_verdict};
    assign search_value  = {1'b1, 5'b00000, result_ecc, result_search_cycles};

    maia_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_load || !rst_n),
      .test_enable (scan_enable),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      if (!rst_n) begin
        verdict_reg <= '0;
        search_reg  <= '0;
      end else begin
        verdict_reg <= verdict_value;
        search_reg  <= search_value;
      end
    end

    assign verdict_q[q] = verdict_reg;
    assign search_q[q]  = search_reg;
  end

  // ERROR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= '0;
    end else begin
      if (write_access && access_address == INDEX_ERROR) begin
        error_q <= error_q & ~access_write_data[1:0];
      end

      if (commit_refuse) begin
        error_q[0] <= 1'b1;
      end

      if (access_valid && !mapped) begin
        error_q[1] <= 1'b1;
      end
    end
  end

  // Read data
  always_comb begin
    read_value = '0;
    case (access_address)
      INDEX_ID: begin
        read_value = BLOCK_ID;
      end
      INDEX_TRIALS: begin
        read_value[3:0] = shadow_q[3:0];
      end
      INDEX_THRESH: begin
        read_value[3:0]  = shadow_q[7:4];
        read_value[11:8] = shadow_q[11:8];
      end
      INDEX_POLICY: begin
        read_value[2:0]  = shadow_q[14:12];
        read_value[10:8] = shadow_q[17:15];
      end
      INDEX_SPARES: begin
        read_value[3:0]   = shadow_q[21:18];
        read_value[11:8]  = shadow_q[25:22];
        read_value[24:16] = shadow_q[34:26];
      end
      INDEX_COMMIT: begin
        read_value[0]     = commit_state_q != COMMIT_IDLE;
        read_value[31:16] = apply_from_q;
      end
      INDEX_STATUS: begin
        read_value[3:0]   = rx_full;
        read_value[7:4]   = in_record;
        read_value[8]     = alloc_busy;
        read_value[9]     = fuse_pending;
        read_value[10]    = commit_state_q != COMMIT_IDLE;
        read_value[31:16] = records_closed;
      end
      INDEX_ERROR: begin
        read_value[1:0] = error_q;
      end
      8'h08, 8'h09, 8'h0A, 8'h0B: begin
        read_value = verdict_q[access_address[1:0]];
      end
      8'h0C, 8'h0D, 8'h0E, 8'h0F: begin
        read_value = search_q[access_address[1:0]];
      end
      default: begin
      end
    endcase
  end

  // Not cleared by rst_n, because the register port may still have to pass
  // a value read just before the reset
  always_ff @(posedge clk) begin
    if (access_valid) begin
      if (read_access) begin
        read_data_q <= read_value;
      end else begin
        read_data_q <= '0;
      end
    end
  end

  assign access_read_data = read_data_q;

endmodule
