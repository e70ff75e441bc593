// Four-state reset benches of maia_quad and maia_bisr, read by scripts/reset_check.py
`timescale 1ns/1ps

module maia_quad_reset_tb;

  localparam int RESET_CYCLES = 16;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fv_valid = 1'b0;
  wire          fv_ready;
  logic         fv_kind = 1'b0;
  logic         fv_last = 1'b0;
  logic [7:0]   fv_row = '0;
  logic [127:0] fv_bits = '0;
  wire          sum_valid;
  logic         sum_ready = 1'b0;
  wire  [63:0]  sum_data;
  logic         cfg_hold = 1'b0;
  wire  [15:0]  stat_sector;
  wire  [1:0]   stat_state;
  logic         test_mode = 1'b0;
  logic         scan_enable = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  // Register file reset values
  logic [3:0]   cfg_trials = 4'd1;
  logic [3:0]   cfg_thr_hard = 4'd2;
  logic [3:0]   cfg_thr_soft = 4'd1;
  logic [2:0]   cfg_fail_classes = 3'b111;
  logic [2:0]   cfg_ecc_classes = 3'b110;
  logic [3:0]   cfg_spare_rows = 4'd4;
  logic [3:0]   cfg_spare_cols = 4'd2;
  logic [8:0]   cfg_ecc_budget = 9'd32;

  int           cycles;

  maia_quad dut (
    .fv_valid         (fv_valid),
    .fv_ready         (fv_ready),
    .fv_kind          (fv_kind),
    .fv_last          (fv_last),
    .fv_row           (fv_row),
    .fv_bits          (fv_bits),
    .sum_valid        (sum_valid),
    .sum_ready        (sum_ready),
    .sum_data         (sum_data),
    .cfg_hold         (cfg_hold),
    .cfg_trials       (cfg_trials),
    .cfg_thr_hard     (cfg_thr_hard),
    .cfg_thr_soft     (cfg_thr_soft),
    .cfg_fail_classes (cfg_fail_classes),
    .cfg_ecc_classes  (cfg_ecc_classes),
    .cfg_spare_rows   (cfg_spare_rows),
    .cfg_spare_cols   (cfg_spare_cols),
    .cfg_ecc_budget   (cfg_ecc_budget),
    .stat_sector      (stat_sector),
    .stat_state       (stat_state),
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_enable      (scan_enable),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  always #0.5 clk = ~clk;

  // Outputs are sampled at the falling edge, so sample 0 holds what the
  // first rising edge after the release sees.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 400;

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("RELEASE rst_n %0.1f ns", $realtime);

    for (int index = 0; index <= cycles; index++) begin
      $display("SAMPLE clk %0d fv_ready=%b sum_valid=%b stat_state=%b stat_sector=%b sum_data=%b",
               index, fv_ready, sum_valid, stat_state, stat_sector, sum_data);
      @(negedge clk);
    end
    $display("DONE");
    $finish;
  end

endmodule


module maia_bisr_reset_tb;

  localparam int RESET_CYCLES     = 16;
  localparam int REG_RESET_CYCLES = 8;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;

  logic [3:0]   fv_valid = '0;
  wire  [3:0]   fv_ready;
  logic [3:0]   fv_kind = '0;
  logic [3:0]   fv_last = '0;
  logic [7:0]   fv_row = '0;
  logic [127:0] fv_bits = '0;

  wire          fuse_valid;
  logic         fuse_ready = 1'b1;
  wire          fuse_last;
  wire  [31:0]  fuse_data;

  logic         reg_req = 1'b0;
  wire          reg_ack;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire  [31:0]  reg_rdata;

  logic         test_mode = 1'b0;
  logic         scan_enable = 1'b0;
  logic [39:0]  scan_in = '0;
  wire  [39:0]  scan_out;

  int           cycles;
  int           reg_cycles;
  bit           core_done = 1'b0;
  bit           port_done = 1'b0;

  maia_bisr dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fv0_valid   (fv_valid[0]),
    .fv0_ready   (fv_ready[0]),
    .fv0_kind    (fv_kind[0]),
    .fv0_last    (fv_last[0]),
    .fv0_row     (fv_row),
    .fv0_bits    (fv_bits),
    .fv1_valid   (fv_valid[1]),
    .fv1_ready   (fv_ready[1]),
    .fv1_kind    (fv_kind[1]),
    .fv1_last    (fv_last[1]),
    .fv1_row     (fv_row),
    .fv1_bits    (fv_bits),
    .fv2_valid   (fv_valid[2]),
    .fv2_ready   (fv_ready[2]),
    .fv2_kind    (fv_kind[2]),
    .fv2_last    (fv_last[2]),
    .fv2_row     (fv_row),
    .fv2_bits    (fv_bits),
    .fv3_valid   (fv_valid[3]),
    .fv3_ready   (fv_ready[3]),
    .fv3_kind    (fv_kind[3]),
    .fv3_last    (fv_last[3]),
    .fv3_row     (fv_row),
    .fv3_bits    (fv_bits),
    .fuse_valid  (fuse_valid),
    .fuse_ready  (fuse_ready),
    .fuse_last   (fuse_last),
    .fuse_data   (fuse_data),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // reg_clk starts 3.3 ns late so that its edges never meet those of clk
  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5 reg_clk = ~reg_clk;
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 400;
    if (!$value$plusargs("reg_cycles=%d", reg_cycles))
      reg_cycles = 300;
  end

  // Core side
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("RELEASE rst_n %0.1f ns", $realtime);

    for (int index = 0; index <= cycles; index++) begin
      $display("SAMPLE clk %0d fv0_ready=%b fv1_ready=%b fv2_ready=%b fv3_ready=%b fuse_valid=%b fuse_last=%b fuse_data=%b",
               index, fv_ready[0], fv_ready[1], fv_ready[2], fv_ready[3], fuse_valid, fuse_last, fuse_data);
      @(negedge clk);
    end
    core_done = 1'b1;
  end

  // Register port side
  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    $display("RELEASE reg_rst_n %0.1f ns", $realtime);

    for (int index = 0; index <= reg_cycles; index++) begin
      $display("SAMPLE reg_clk %0d reg_ack=%b reg_rdata=%b", index, reg_ack, reg_rdata);
      @(negedge reg_clk);
    end
    port_done = 1'b1;
  end

  initial begin
    wait (core_done && port_done);
    $display("DONE");
    $finish;
  end

endmodule
