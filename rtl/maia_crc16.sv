// HDLC frame check sequence, DATA_WIDTH bits a cycle
module maia_crc16 #(
  parameter int DATA_WIDTH = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  update,
  input  logic [DATA_WIDTH-1:0] data,
  output logic [15:0]           crc
);

  localparam logic [15:0] PRESET = 16'hFFFF;

  // x^16 + x^12 + x^5 + 1 in the reflected form
  localparam logic [15:0] POLYNOMIAL = 16'h8408;

  // Bit 0 goes first, so bytes are taken from bits 7:0 up, each LSB first.
  function automatic logic [15:0] advance(
    input logic [15:0]           state,
    input logic [DATA_WIDTH-1:0] bits
  );
    logic [15:0] value;
    value = state;
    for (int i = 0; i < DATA_WIDTH; i++) begin
      if (value[0] ^ bits[i]) begin
        value = (value >> 1) ^ POLYNOMIAL;
      end else begin
        value = value >> 1;
      end
    end
    return value;
  endfunction

  // The update is linear, so we tabulate which state and data bits feed
  // each result bit and build one balanced XOR per bit. The bit-serial
  // form maps to a chain as deep as the word is wide.
  function automatic logic [15:0][15:0] state_masks();
    logic [15:0][15:0] masks;
    logic [15:0]       column;
    masks = '0;
    for (int i = 0; i < 16; i++) begin
      column = advance(16'd1 << i, '0);
      for (int j = 0; j < 16; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  function automatic logic [15:0][DATA_WIDTH-1:0] data_masks();
    logic [15:0][DATA_WIDTH-1:0] masks;
    logic [DATA_WIDTH-1:0]       unit;
    logic [15:0]                 column;
    masks = '0;
    for (int i = 0; i < DATA_WIDTH; i++) begin
      unit = '0;
      unit[i] = 1'b1;
      column = advance(16'd0, unit);
      for (int j = 0; j < 16; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [15:0][15:0]           STATE_MASK = state_masks();
  localparam logic [15:0][DATA_WIDTH-1:0] DATA_MASK  = data_masks();

  logic [15:0] state_q;
  logic [15:0] base;
  logic [15:0] advanced;
  logic [15:0] state_next;

  assign base = clear ? PRESET : state_q;

  for (genvar j = 0; j < 16; j++) begin : g_bit
    assign advanced[j] = ^(base & STATE_MASK[j]) ^ ^(data & DATA_MASK[j]);
  end

  assign state_next = update ? advanced : base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= PRESET;
    end else begin
      state_q <= state_next;
    end
  end

  assign crc = ~state_q;

endmodule
