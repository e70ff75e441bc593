// Maia-BISR top level
module maia_bisr #(
  parameter int CAND_LINES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fv0_valid,
  output logic         fv0_ready,
  input  logic         fv0_kind,
  input  logic         fv0_last,
  input  logic [7:0]   fv0_row,
  input  logic [127:0] fv0_bits,
  input  logic         fv1_valid,
  output logic         fv1_ready,
  input  logic         fv1_kind,
  input  logic         fv1_last,
  input  logic [7:0]   fv1_row,
  input  logic [127:0] fv1_bits,
  input  logic         fv2_valid,
  output logic         fv2_ready,
  input  logic         fv2_kind,
  input  logic         fv2_last,
  input  logic [7:0]   fv2_row,
  input  logic [127:0] fv2_bits,
  input  logic         fv3_valid,
  output logic         fv3_ready,
  input  logic         fv3_kind,
  input  logic         fv3_last,
  input  logic [7:0]   fv3_row,
  input  logic [127:0] fv3_bits,
  output logic         fuse_valid,
  input  logic         fuse_ready,
  output logic         fuse_last,
  output logic [31:0]  fuse_data,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  input  logic         test_mode,
  input  logic         scan_enable,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  logic             clk_top;
  logic             clk_reg;
  logic [3:0]       clk_quad;
  logic             core_rst_n;
  logic             reg_port_rst_n;
  logic             port_core_rst_n;
  logic [3:0]       quad_rst_n;

  logic [3:0]       quad_sum_valid;
  logic [3:0]       quad_sum_ready;
  logic [3:0][63:0] quad_sum_data;
  logic [3:0][15:0] quad_sector;
  logic [3:0][1:0]  quad_state;
  logic [3:0]       cfg_hold;
  logic [3:0][34:0] cfg_settings;

  logic [3:0]       rx_full;
  logic [3:0][63:0] rx_header0;
  logic [3:0][63:0] rx_header1;
  logic [3:0][63:0] rx_header2;
  logic [3:0][63:0] rx_header3;
  logic [3:0][63:0] summary_data;
  logic [3:0]       summary_read;

  logic [3:0]       alloc_release;
  logic             sum_read;
  logic [1:0]       sum_quadrant;
  logic [7:0]       sum_row;
  logic [1:0]       sum_quadrant_q;
  logic [63:0]      sum_data;
  logic [7:0]       rec_free;
  logic             rec_write;
  logic [6:0]       rec_address;
  logic [63:0]      rec_data;
  logic             rec_commit;
  logic [4:0]       rec_entries;
  logic             alloc_busy;
  logic [3:0]       in_record;
  logic             result_valid;
  logic [1:0]       result_quadrant;
  logic [2:0]       result_verdict;
  logic [4:0]       result_lines;
  logic [3:0]       result_rows;
  logic [3:0]       result_cols;
  logic [9:0]       result_ecc;
  logic [15:0]      result_sector;
  logic [15:0]      result_search_cycles;

  logic             entry_valid;
  logic [63:0]      entry_data;
  logic             entry_pop;
  logic             buffer_has_entries;
  logic             fuse_pending;
  logic [15:0]      records_closed;

  logic             access_valid;
  logic             access_write;
  logic [7:0]       access_address;
  logic [31:0]      access_write_data;
  logic [31:0]      access_read_data;

  // Clocks and resets
  maia_clock_control u_clock_control (
    .clk             (clk),
    .reg_clk         (reg_clk),
    .rst_n           (rst_n),
    .reg_rst_n       (reg_rst_n),
    .test_mode       (test_mode),
    .clk_top         (clk_top),
    .clk_reg         (clk_reg),
    .clk_quad        (clk_quad),
    .core_rst_n      (core_rst_n),
    .reg_port_rst_n  (reg_port_rst_n),
    .port_core_rst_n (port_core_rst_n),
    .quad_rst_n      (quad_rst_n)
  );

  // Partitions
  maia_quad u_quad0 (
    .clk              (clk_quad[0]),
    .rst_n            (quad_rst_n[0]),
    .fv_valid         (fv0_valid),
    .fv_ready         (fv0_ready),
    .fv_kind          (fv0_kind),
    .fv_last          (fv0_last),
    .fv_row           (fv0_row),
    .fv_bits          (fv0_bits),
    .sum_valid        (quad_sum_valid[0]),
    .sum_ready        (quad_sum_ready[0]),
    .sum_data         (quad_sum_data[0]),
    .cfg_hold         (cfg_hold[0]),
    .cfg_trials       (cfg_settings[0][3:0]),
    .cfg_thr_hard     (cfg_settings[0][7:4]),
    .cfg_thr_soft     (cfg_settings[0][11:8]),
    .cfg_fail_classes (cfg_settings[0][14:12]),
    .cfg_ecc_classes  (cfg_settings[0][17:15]),
    .cfg_spare_rows   (cfg_settings[0][21:18]),
    .cfg_spare_cols   (cfg_settings[0][25:22]),
    .cfg_ecc_budget   (cfg_settings[0][34:26]),
    .stat_sector      (quad_sector[0]),
    .stat_state       (quad_state[0]),
    .test_mode        (test_mode),
    .scan_enable      (scan_enable),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8])
  );

  maia_quad u_quad1 (
    .clk              (clk_quad[1]),
    .rst_n            (quad_rst_n[1]),
    .fv_valid         (fv1_valid),
    .fv_ready         (fv1_ready),
    .fv_kind          (fv1_kind),
    .fv_last          (fv1_last),
    .fv_row           (fv1_row),
    .fv_bits          (fv1_bits),
    .sum_valid        (quad_sum_valid[1]),
    .sum_ready        (quad_sum_ready[1]),
    .sum_data         (quad_sum_data[1]),
    .cfg_hold         (cfg_hold[1]),
    .cfg_trials       (cfg_settings[1][3:0]),
    .cfg_thr_hard     (cfg_settings[1][7:4]),
    .cfg_thr_soft     (cfg_settings[1][11:8]),
    .cfg_fail_classes (cfg_settings[1][14:12]),
    .cfg_ecc_classes  (cfg_settings[1][17:15]),
    .cfg_spare_rows   (cfg_settings[1][21:18]),
    .cfg_spare_cols   (cfg_settings[1][25:22]),
    .cfg_ecc_budget   (cfg_settings[1][34:26]),
    .stat_sector      (quad_sector[1]),
    .stat_state       (quad_state[1]),
    .test_mode        (test_mode),
    .scan_enable      (scan_enable),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16])
  );

  maia_quad u_quad2 (
    .clk              (clk_quad[2]),
    .rst_n            (quad_rst_n[2]),
    .fv_valid         (fv2_valid),
    .fv_ready         (fv2_ready),
    .fv_kind          (fv2_kind),
    .fv_last          (fv2_last),
    .fv_row           (fv2_row),
    .fv_bits          (fv2_bits),
    .sum_valid        (quad_sum_valid[2]),
    .sum_ready        (quad_sum_ready[2]),
    .sum_data         (quad_sum_data[2]),
    .cfg_hold         (cfg_hold[2]),
    .cfg_trials       (cfg_settings[2][3:0]),
    .cfg_thr_hard     (cfg_settings[2][7:4]),
    .cfg_thr_soft     (cfg_settings[2][11:8]),
    .cfg_fail_classes (cfg_settings[2][14:12]),
    .cfg_ecc_classes  (cfg_settings[2][17:15]),
    .cfg_spare_rows   (cfg_settings[2][21:18]),
    .cfg_spare_cols   (cfg_settings[2][25:22]),
    .cfg_ecc_budget   (cfg_settings[2][34:26]),
    .stat_sector      (quad_sector[2]),
    .stat_state       (quad_state[2]),
    .test_mode        (test_mode),
    .scan_enable      (scan_enable),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24])
  );

  maia_quad u_quad3 (
    .clk              (clk_quad[3]),
    .rst_n            (quad_rst_n[3]),
    .fv_valid         (fv3_valid),
    .fv_ready         (fv3_ready),
    .fv_kind          (fv3_kind),
    .fv_last          (fv3_last),
    .fv_row           (fv3_row),
    .fv_bits          (fv3_bits),
    .sum_valid        (quad_sum_valid[3]),
    .sum_ready        (quad_sum_ready[3]),
    .sum_data         (quad_sum_data[3]),
    .cfg_hold         (cfg_hold[3]),
    .cfg_trials       (cfg_settings[3][3:0]),
    .cfg_thr_hard     (cfg_settings[3][7:4]),
    .cfg_thr_soft     (cfg_settings[3][11:8]),
    .cfg_fail_classes (cfg_settings[3][14:12]),
    .cfg_ecc_classes  (cfg_settings[3][17:15]),
    .cfg_spare_rows   (cfg_settings[3][21:18]),
    .cfg_spare_cols   (cfg_settings[3][25:22]),
    .cfg_ecc_budget   (cfg_settings[3][34:26]),
    .stat_sector      (quad_sector[3]),
    .stat_state       (quad_state[3]),
    .test_mode        (test_mode),
    .scan_enable      (scan_enable),
    .scan_in          (scan_in[39:32]),
    .scan_out         (scan_out[39:32])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[7:0] = 8'd0;

  // Summary receivers
  for (genvar q = 0; q < 4; q++) begin : g_summary_read
    assign summary_read[q] = sum_read && sum_quadrant == q;
  end

  maia_summary_rx u_receiver0 (
    .clk           (clk_top),
    .rst_n         (core_rst_n),
    .scan_enable   (scan_enable),
    .sum_valid     (quad_sum_valid[0]),
    .sum_data      (quad_sum_data[0]),
    .sum_ready     (quad_sum_ready[0]),
    .alloc_release (alloc_release[0]),
    .alloc_read    (summary_read[0]),
    .alloc_row     (sum_row),
    .full          (rx_full[0]),
    .header0       (rx_header0[0]),
    .header1       (rx_header1[0]),
    .header2       (rx_header2[0]),
    .header3       (rx_header3[0]),
    .summary_data  (summary_data[0])
  );

  maia_summary_rx u_receiver1 (
    .clk           (clk_top),
    .rst_n         (core_rst_n),
    .scan_enable   (scan_enable),
    .sum_valid     (quad_sum_valid[1]),
    .sum_data      (quad_sum_data[1]),
    .sum_ready     (quad_sum_ready[1]),
    .alloc_release (alloc_release[1]),
    .alloc_read    (summary_read[1]),
    .alloc_row     (sum_row),
    .full          (rx_full[1]),
    .header0       (rx_header0[1]),
    .header1       (rx_header1[1]),
    .header2       (rx_header2[1]),
    .header3       (rx_header3[1]),
    .summary_data  (summary_data[1])
  );

  maia_summary_rx u_receiver2 (
    .clk           (clk_top),
    .rst_n         (core_rst_n),
    .scan_enable   (scan_enable),
    .sum_valid     (quad_sum_valid[2]),
    .sum_data      (quad_sum_data[2]),
    .sum_ready     (quad_sum_ready[2]),
    .alloc_release (alloc_release[2]),
    .alloc_read    (summary_read[2]),
    .alloc_row     (sum_row),
    .full          (rx_full[2]),
    .header0       (rx_header0[2]),
    .header1       (rx_header1[2]),
    .header2       (rx_header2[2]),
    .header3       (rx_header3[2]),
    .summary_data  (summary_data[2])
  );

  maia_summary_rx u_receiver3 (
    .clk           (clk_top),
    .rst_n         (core_rst_n),
    .scan_enable   (scan_enable),
    .sum_valid     (quad_sum_valid[3]),
    .sum_data      (quad_sum_data[3]),
    .sum_ready     (quad_sum_ready[3]),
    .alloc_release (alloc_release[3]),
    .alloc_read    (summary_read[3]),
    .alloc_row     (sum_row),
    .full          (rx_full[3]),
    .header0       (rx_header0[3]),
    .header1       (rx_header1[3]),
    .header2       (rx_header2[3]),
    .header3       (rx_header3[3]),
    .summary_data  (summary_data[3])
  );

  // Summary read data
  always_ff @(posedge clk_top) begin
    if (!core_rst_n) begin
      sum_quadrant_q <= '0;
    end else begin
      sum_quadrant_q <= sum_quadrant;
    end
  end

  assign sum_data = summary_data[sum_quadrant_q];

  // Allocator
  maia_allocator #(
    .CAND_LINES (CAND_LINES)
  ) u_allocator (
    .clk                  (clk_top),
    .rst_n                (core_rst_n),
    .scan_enable          (scan_enable),
    .rx_full              (rx_full),
    .rx_header0           (rx_header0),
    .rx_header1           (rx_header1),
    .rx_header2           (rx_header2),
    .rx_header3           (rx_header3),
    .alloc_release        (alloc_release),
    .sum_read             (sum_read),
    .sum_quadrant         (sum_quadrant),
    .sum_row              (sum_row),
    .sum_data             (sum_data),
    .rec_free             (rec_free),
    .rec_write            (rec_write),
    .rec_address          (rec_address),
    .rec_data             (rec_data),
    .rec_commit           (rec_commit),
    .rec_entries          (rec_entries),
    .busy                 (alloc_busy),
    .in_record            (in_record),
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

  // Record buffer and fuse link
  maia_record_buffer u_record_buffer (
    .clk         (clk_top),
    .rst_n       (core_rst_n),
    .rec_write   (rec_write),
    .rec_address (rec_address),
    .rec_data    (rec_data),
    .rec_commit  (rec_commit),
    .rec_entries (rec_entries),
    .rec_free    (rec_free),
    .entry_valid (entry_valid),
    .entry_data  (entry_data),
    .entry_pop   (entry_pop),
    .has_entries (buffer_has_entries)
  );

  maia_fuse_tx u_fuse_tx (
    .clk                (clk_top),
    .rst_n              (core_rst_n),
    .entry_valid        (entry_valid),
    .entry_data         (entry_data),
    .entry_pop          (entry_pop),
    .buffer_has_entries (buffer_has_entries),
    .fuse_valid         (fuse_valid),
    .fuse_ready         (fuse_ready),
    .fuse_last          (fuse_last),
    .fuse_data          (fuse_data),
    .words_pending      (fuse_pending),
    .records_closed     (records_closed)
  );

  // Register port and register file
  maia_reg_port u_reg_port (
    .clk_reg           (clk_reg),
    .reg_port_rst_n    (reg_port_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk               (clk_top),
    .port_core_rst_n   (port_core_rst_n),
    .rst_n             (core_rst_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  maia_reg_file u_reg_file (
    .clk                  (clk_top),
    .rst_n                (core_rst_n),
    .scan_enable          (scan_enable),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_write_data    (access_write_data),
    .access_read_data     (access_read_data),
    .stat_sector          (quad_sector),
    .cfg_hold             (cfg_hold),
    .cfg_settings         (cfg_settings),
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

endmodule
