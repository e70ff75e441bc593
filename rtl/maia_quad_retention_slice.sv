// maia_quad_retention_slice: the retention macro of a partition and its loop.
//
// Bit c of a row is the retention bit of column c. Every input of the macro is
// driven by a flop of this slice, except write_data, which is the loop:
// read_data -> set the failing cells -> write_data. A clear (op_keep = 0)
// writes zero, since set_q is zero outside the slots of a retention vector.
module maia_quad_retention_slice (
  input  logic         clk,
  input  logic         rst_n,       // registered reset, active low
  input  logic         op_en,       // next cycle: the macro is enabled
  input  logic         op_we,       // next cycle: the macro writes
  input  logic         op_keep,     // next cycle: a write keeps the bits (0: writes zero)
  input  logic [7:0]   op_addr,     // next cycle: row
  input  logic         vec_load,    // next cycle is the read slot of a retention vector
  input  logic [127:0] vec_bits,    // its failing cells, bit c for column c
  output logic [127:0] rd_data      // macro read data, for the classifier
);

  logic         en_q;
  logic         we_q;
  logic         keep_q;
  logic [7:0]   addr_q;
  logic         rslot_q;
  logic [127:0] set_q;
  logic [127:0] wr_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      en_q    <= 1'b0;
      we_q    <= 1'b0;
      rslot_q <= 1'b0;
    end else begin
      en_q    <= op_en;
      we_q    <= op_we;
      rslot_q <= vec_load;
    end
  end

  always_ff @(posedge clk) begin
    keep_q <= op_keep;
    addr_q <= op_addr;
  end

  always_ff @(posedge clk) begin
    if (vec_load)
      set_q <= vec_bits;
    else if (!rslot_q)
      set_q <= '0;
  end

  assign wr_data = set_q | (rd_data & {128{keep_q}});

  maia_sram_256x128 u_macro (
    .clk        (clk),
    .enable     (en_q),
    .write      (we_q),
    .address    (addr_q),
    .write_data (wr_data),
    .read_data  (rd_data)
  );

endmodule
