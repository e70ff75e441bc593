// Register port: four-phase handshake on reg_clk, accesses in the core clock.
// The reg_clk side takes a request with a copy of its bus, forwards it to the
// core and passes the core's acknowledge back with the read data, capturing
// both once. The core side carries out one access per forwarded request. Its
// handshake is reset with reg_rst_n and kept across rst_n, so a core reset
// neither loses a read nor repeats an access, and an access cut by rst_n is
// carried out after the reset.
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
  input  logic        port_core_rst_n,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  logic        forward_q;
  logic        request_write_q;
  logic [7:0]  request_address_q;
  logic [31:0] request_write_data_q;
  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;
  logic        ack_idle_sync;
  logic        start;
  logic        pass;

  logic        request_sync;
  logic        take;
  logic        served_q;
  logic        access_valid_q;
  logic        access_write_q;
  logic [7:0]  access_address_q;
  logic [31:0] access_write_data_q;
  logic        ack_idle_q;

  // reg_clk side
  // The acknowledge crosses as its inverse, so the synchronizer's reset
  // value reads as a high acknowledge and the port starts nothing until the
  // core has really dropped it. After a pass it reads idle only once the
  // core has seen forward_q low, so the next request can't meet the old
  // acknowledge.
  maia_sync u_ack_sync (
    .clk      (clk_reg),
    .rst_n    (reg_port_rst_n),
    .data_in  (ack_idle_q),
    .data_out (ack_idle_sync)
  );

  assign start = !forward_q && !reg_ack_q && ack_idle_sync && reg_req;
  assign pass  = forward_q && !ack_idle_sync && reg_req;

  always_ff @(posedge clk_reg) begin
    if (!reg_port_rst_n) begin
      forward_q   <= 1'b0;
      reg_ack_q   <= 1'b0;
      reg_rdata_q <= '0;
    end else begin
      if (start) begin
        forward_q <= 1'b1;
      end else if (pass) begin
        forward_q <= 1'b0;
      end

      // The read data has been held since the core edge that raised its
      // acknowledge, and the core loads it again only after it has seen
      // forward_q low, so it is taken here once.
      if (pass) begin
        reg_ack_q   <= 1'b1;
        reg_rdata_q <= access_read_data;
      end else if (!reg_req) begin
        reg_ack_q   <= 1'b0;
        reg_rdata_q <= '0;
      end
    end
  end

  // Bus copy, loaded with the request
  always_ff @(posedge clk_reg) begin
    if (start) begin
      request_write_q      <= reg_write;
      request_address_q    <= reg_addr;
      request_write_data_q <= reg_wdata;
    end
  end

  assign reg_ack   = reg_ack_q;
  assign reg_rdata = reg_rdata_q;

  // Core side
  maia_sync u_request_sync (
    .clk      (clk),
    .rst_n    (port_core_rst_n),
    .data_in  (forward_q),
    .data_out (request_sync)
  );

  assign take = request_sync && !served_q && rst_n;

  // An access that meets the core reset is not carried out, so it is taken
  // again once the reset ends.
  always_ff @(posedge clk) begin
    if (!port_core_rst_n || !request_sync) begin
      access_valid_q <= 1'b0;
      served_q       <= 1'b0;
      ack_idle_q     <= 1'b1;
    end else begin
      access_valid_q <= take;

      if (take) begin
        served_q <= 1'b1;
      end else if (access_valid_q && !rst_n) begin
        served_q <= 1'b0;
      end

      if (access_valid_q && rst_n) begin
        ack_idle_q <= 1'b0;
      end
    end
  end

  // The bus copy has been held since forward_q rose, two synchronizer stages
  // before take.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_write_q      <= 1'b0;
      access_address_q    <= '0;
      access_write_data_q <= '0;
    end else if (take) begin
      access_write_q      <= request_write_q;
      access_address_q    <= request_address_q;
      access_write_data_q <= request_write_data_q;
    end
  end

  assign access_valid      = access_valid_q && rst_n;
  assign access_write      = access_write_q;
  assign access_address    = access_address_q;
  assign access_write_data = access_write_data_q;

endmodule
