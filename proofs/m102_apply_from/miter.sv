// Register file against its mutant 102, with the partitions' and the register
// port's timing as the top gives it in func mode
module miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [7:0]       access_address,
  input  logic [31:0]      access_write_data,
  input  logic [3:0][15:0] stat_sector,
  input  logic [3:0]       rx_full,
  input  logic [3:0]       in_record,
  input  logic             alloc_busy,
  input  logic             fuse_pending,
  input  logic [15:0]      records_closed,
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

  localparam int ACCESS_SPACING = 11;

  logic [31:0]      gold_read_data;
  logic [31:0]      gate_read_data;
  logic [3:0]       gold_cfg_hold;
  logic [3:0]       gate_cfg_hold;
  logic [3:0][34:0] gold_cfg_settings;
  logic [3:0][34:0] gate_cfg_settings;

  maia_reg_file gold (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_enable          (1'b0),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_write_data    (access_write_data),
    .access_read_data     (gold_read_data),
    .stat_sector          (stat_sector),
    .cfg_hold             (gold_cfg_hold),
    .cfg_settings         (gold_cfg_settings),
    .rx_full              (rx_full),
    .in_record            (in_record),
    .alloc_busy           (alloc_busy),
    .fuse_pending         (fuse_pending),
    .records_closed       (records_closed),
    .result_valid         (result_valid),
    .result_quadrant      (result_quadrant),
    .result_verdict       (result_verdict),
    .result_lines         (result_lines),
    .result_rows          (result_rows),
    .result_cols          (result_cols),
    .result_ecc           (result_ecc),
    .result_sector        (result_sector),
    .result_search_cycles (result_search_cycles)
  );

  gate_maia_reg_file gate (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_enable          (1'b0),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_write_data    (access_write_data),
    .access_read_data     (gate_read_data),
    .stat_sector          (stat_sector),
    .cfg_hold             (gate_cfg_hold),
    .cfg_settings         (gate_cfg_settings),
    .rx_full              (rx_full),
    .in_record            (in_record),
    .alloc_busy           (alloc_busy),
    .fuse_pending         (fuse_pending),
    .records_closed       (records_closed),
    .result_valid         (result_valid),
    .result_quadrant      (result_quadrant),
    .result_verdict       (result_verdict),
    .result_lines         (result_lines),
    .result_rows          (result_rows),
    .result_cols          (result_cols),
    .result_ecc           (result_ecc),
    .result_sector        (result_sector),
    .result_search_cycles (result_search_cycles)
  );

  // History of the ports, and cycles since the last access
  logic             first = 1'b1;
  logic [1:0]       age = 2'd0;
  logic [3:0][15:0] stat_last;
  logic [3:0]       hold_last1;
  logic [3:0]       hold_last2;
  logic [2:0]       reset_last;
  logic [4:0]       since_access = 5'd31;

  always_ff @(posedge clk) begin
    first      <= 1'b0;
    age        <= (age == 2'd3) ? age : age + 2'd1;
    stat_last  <= stat_sector;
    hold_last1 <= gold_cfg_hold;
    hold_last2 <= hold_last1;
    reset_last <= {reset_last[1:0], rst_n};
    if (access_valid)
      since_access <= 5'd1;
    else if (since_access != 5'd31)
      since_access <= since_access + 5'd1;
  end

  // Same power-up state, then reset
  always_comb begin
    if (first) begin
      assume (!rst_n);
      `include "start.svh"
    end
  end

  // A partition opens a sector only two cycles after it sees cfg_hold low,
  // and returns to 0xFFFF three cycles after the core reset
  for (genvar q = 0; q < 4; q++) begin : g_partition
    always_comb begin
      if (age == 2'd3 && stat_sector[q] != stat_last[q])
        assume (!hold_last2[q] || !reset_last[2]);
    end
  end

  // The register port's handshake keeps accesses apart
  always_comb begin
    if (access_valid)
      assume (since_access >= 5'(ACCESS_SPACING));
  end

  // Outputs
  always_comb begin
    assert (gold_read_data == gate_read_data);
    assert (gold_cfg_hold == gate_cfg_hold);
    assert (gold_cfg_settings == gate_cfg_settings);
  end

  // Lemmas. Once the hold has been seen for two cycles the sector numbers,
  // and so apply_from_next, stand still; the mutant's apply_from_q follows
  // apply_from_next and meets the original's after the sample.
  logic [3:0][15:0] sector_last;
  logic [3:0][3:0]  after_last;
  logic [3:0][15:0] next_last;

  always_ff @(posedge clk) begin
    sector_last <= gold.sector_q;
    after_last  <= gold.after_q;
    next_last   <= gold.next_sector_q;
  end

  logic       holding;
  logic [3:0] count;

  assign holding = gold.commit_state_q == 2'd1;
  assign count   = gold.hold_count_q;

  always_comb begin
    `include "state.svh"
    if (!first) begin
      assert (gold.commit_state_q != 2'd3);
      if (gold.commit_state_q == 2'd0)
        assert (!gold.pending_valid_q && !gold.select_valid_q);
      if (!holding || count >= 4'd10)
        assert (gold.apply_from_q == gate.apply_from_q);
      if (!holding || count >= 4'd11)
        assert (gold.sector_diff_q == gate.sector_diff_q);
      if (holding) begin
        assert (count <= 4'd13 && gold.hold_q == 4'hF);
        if (count >= 4'd1)
          assert (hold_last1 == 4'hF && reset_last[0]);
        if (count >= 4'd2)
          assert (hold_last2 == 4'hF && reset_last[1]);
        if (count <= 4'd9)
          assert (since_access == 5'(count) + 5'd1 && !gold.pending_valid_q && !gold.select_valid_q);
        if (count == 4'd10)
          assert (gold.pending_valid_q && !gold.select_valid_q);
        if (count >= 4'd11)
          assert (gold.pending_valid_q && gold.select_valid_q);
        if (count >= 4'd2)
          assert (stat_sector == stat_last && age == 2'd3);
        if (count >= 4'd3)
          assert (gold.sector_q == sector_last);
        if (count >= 4'd4)
          assert (gold.after_q == after_last && gold.next_sector_q == next_last);
        if (count >= 4'd5)
          assert (gate.apply_from_q == gold.apply_from_next);
        if (count >= 4'd10)
          assert (gold.apply_from_q == gold.apply_from_next);
      end
    end
  end

endmodule
