// Register port under the interface's master, with reg_clk of any phase and
// at most 100 MHz against clk's 1 GHz: accesses reach the register file at
// least ACCESS_SPACING core cycles apart. One formal step is half a clk
// period, and each level of reg_clk lasts at least REG_LEVEL_STEPS steps.
// reg_rst_n is the pin, with the top's two synchronizers of it here.
module port_env (
  input         clk,
  input         reg_clk,
  input         rst_n,           // core reset, after its synchronizer
  input         reg_rst_n,       // port reset pin, asynchronous
  input         reg_req,
  input         reg_write,
  input  [7:0]  reg_addr,
  input  [31:0] reg_wdata,
  input  [31:0] access_read_data
);

  localparam ACCESS_SPACING  = 11;
  localparam REG_LEVEL_STEPS = 10;

  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire        access_valid;
  wire        access_write;
  wire [7:0]  access_address;
  wire [31:0] access_write_data;
  reg         reg_reset_stage1;
  reg         reg_port_rst_n;
  reg         core_reset_stage1;
  reg         port_core_rst_n;

  // Reset synchronizers as in the clock control
  always @(posedge reg_clk) begin
    reg_reset_stage1 <= reg_rst_n;
    reg_port_rst_n   <= reg_reset_stage1;
  end

  always @(posedge clk) begin
    core_reset_stage1 <= reg_rst_n;
    port_core_rst_n   <= core_reset_stage1;
  end

  maia_reg_port dut (
    .clk_reg           (reg_clk),
    .reg_port_rst_n    (reg_port_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk               (clk),
    .port_core_rst_n   (port_core_rst_n),
    .rst_n             (rst_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  reg       started = 1'b0;
  reg [3:0] reg_level = 4'd0;
  reg [4:0] core_reset_cycles = 5'd0;
  reg [3:0] port_reset_cycles = 4'd0;

  // Clocks: clk toggles at every step, reg_clk after REG_LEVEL_STEPS or more
  always @($global_clock) begin
    started   <= 1'b1;
    reg_level <= (started && reg_clk != $past(reg_clk)) ? 4'd1
               : (reg_level == 4'd15) ? reg_level : reg_level + 4'd1;
    if (started) begin
      assume (clk != $past(clk));
      if (reg_clk != $past(reg_clk))
        assume (reg_level >= REG_LEVEL_STEPS);
      if (!$rose(clk))
        assume ($stable(rst_n) && $stable(access_read_data));
      if (!$rose(reg_clk))
        assume ($stable(reg_req) && $stable(reg_write) && $stable(reg_addr) && $stable(reg_wdata));
    end else begin
      assume (!rst_n && !reg_rst_n && !reg_port_rst_n && !port_core_rst_n
              && !reg_reset_stage1 && !core_reset_stage1);
    end
  end

  // Resets last at least 16 core cycles and 8 port cycles
  always @(posedge clk) begin
    if (!rst_n)
      core_reset_cycles <= (core_reset_cycles == 5'd31) ? core_reset_cycles : core_reset_cycles + 5'd1;
    else
      core_reset_cycles <= 5'd0;
  end

  // The pin is asynchronous, so its length counts the reg_clk edges seen
  // while it is low
  always @($global_clock) begin
    if (reg_rst_n)
      port_reset_cycles <= 4'd0;
    else if (started && $rose(reg_clk) && port_reset_cycles != 4'd15)
      port_reset_cycles <= port_reset_cycles + 4'd1;
    if (started && reg_rst_n && !$past(reg_rst_n))
      assume ($past(port_reset_cycles) >= 4'd8);
  end

  always @* begin
    if (started && rst_n && core_reset_cycles != 5'd0)
      assume (core_reset_cycles >= 5'd16);
  end

  // Master: drops reg_req on the first edge in reset and holds it low there,
  // raises it only while reg_ack is low and otherwise drops it only once
  // reg_ack is high
  always @($global_clock) begin
    if (started && $rose(reg_clk)) begin
      if (!reg_rst_n)
        assume (!reg_req);
      if (reg_req && !$past(reg_req))
        assume (!$past(reg_ack));
      if (!reg_req && $past(reg_req) && reg_rst_n)
        assume ($past(reg_ack));
    end
  end

  // Cycles since the last access
  reg [4:0] since_access = 5'd31;

  always @(posedge clk) begin
    if (access_valid)
      since_access <= 5'd1;
    else if (since_access != 5'd31)
      since_access <= since_access + 5'd1;
  end

  always @* begin
    if (access_valid)
      assert (since_access >= ACCESS_SPACING);
  end

endmodule
