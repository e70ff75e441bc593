// Register port: four-phase handshake on reg_clk, accesses in the core clock.
// A request is synchronized into the core, which captures the held address
// and data, performs one access on the register file and raises its
// acknowledge until the request falls. The port side only ever passes on an
// acknowledge that it has first seen low, and the core takes requests only
// while it sees the port armed, so a stale acknowledge is never mistaken for
// a new one after either reset.
module maia_reg_port (
  // reg_clk side
  input  logic        clk_reg,
  input  logic        reg_port_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  logic        request_sync;
  logic        armed_sync;
  logic        take;
  logic        served_q;
  logic        access_valid_q;
  logic        access_write_q;
  logic [7:0]  access_address_q;
  logic [31:0] access_write_data_q;
  logic        ack_idle_q;

  logic        ack_idle_sync;
  logic        port_armed_q;
  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;
  logic        ack_visible;

  // Core side
  maia_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (reg_req),
    .data_out (request_sync)
  );

  maia_sync u_armed_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (port_armed_q),
    .data_out (armed_sync)
  );

  assign take = request_sync && armed_sync && !served_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served_q       <= 1'b0;
      access_valid_q <= 1'b0;
      ack_idle_q     <= 1'b1;
    end else begin
      access_valid_q <= take;

      if (!request_sync) begin
        served_q <= 1'b0;
      end else if (take) begin
        served_q <= 1'b1;
      end

      if (!request_sync) begin
        ack_idle_q <= 1'b1;
      end else if (access_valid_q) begin
        ack_idle_q <= 1'b0;
      end
    end
  end

  // The master holds these since before reg_req rose, and take comes two
  // synchronizer stages after it, so they are settled here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_write_q      <= 1'b0;
      access_address_q    <= '0;
      access_write_data_q <= '0;
    end else if (take) begin
      access_write_q      <= reg_write;
      access_address_q    <= reg_addr;
      access_write_data_q <= reg_wdata;
    end
  end

  assign access_valid      = access_valid_q;
  assign access_write      = access_write_q;
  assign access_address    = access_address_q;
  assign access_write_data = access_write_data_q;

  // reg_clk side
  // The acknowledge crosses as its inverse, so the synchronizer's reset
  // value reads as a high acknowledge and the port arms only once the core
  // has really dropped it.
  maia_sync u_ack_sync (
    .clk      (clk_reg),
    .rst_n    (reg_port_rst_n),
    .data_in  (ack_idle_q),
    .data_out (ack_idle_sync)
  );

  assign ack_visible = port_armed_q && !ack_idle_sync;

  // access_read_data is loaded on the edge that drops ack_idle_q and holds
  // until the next request, so it has settled two reg_clk edges before it
  // is sampled here.
  always_ff @(posedge clk_reg) begin
    if (!reg_port_rst_n) begin
      port_armed_q <= 1'b0;
      reg_ack_q    <= 1'b0;
      reg_rdata_q  <= '0;
    end else begin
      if (ack_idle_sync) begin
        port_armed_q <= 1'b1;
      end

      reg_ack_q <= ack_visible;

      if (ack_visible) begin
        reg_rdata_q <= access_read_data;
      end else begin
        reg_rdata_q <= '0;
      end
    end
  end

  assign reg_ack   = reg_ack_q;
  assign reg_rdata = reg_rdata_q;

endmodule
