// maia_quad_count_slice: one count macro of a partition and its count loop.
//
// Count macro m holds the 4-bit counts of columns 4j+m (j = 0 to 31): bits
// 4j+3 to 4j of a row are the count of column 4j+m. Every input of the macro
// is driven by a flop of this slice, except write_data, which is the count
// loop: read_data -> saturating increment -> select -> write_data.
//
// The controller gives the operation of the next cycle (op_*). A write-trial
// vector enters with vec_load one cycle before its read slot; its failing bits
// are held in inc_q through the read slot and the write slot, and are zero in
// every other cycle, so that a clear (op_keep = 0) writes zero.
module maia_quad_count_slice (
  input  logic         clk,
  input  logic         rst_n,       // registered reset, active low
  input  logic         op_en,       // next cycle: the macro is enabled
  input  logic         op_we,       // next cycle: the macro writes
  input  logic         op_keep,     // next cycle: a write keeps the counts (0: writes zero)
  input  logic [7:0]   op_addr,     // next cycle: row
  input  logic         vec_load,    // next cycle is the read slot of a write-trial vector
  input  logic [31:0]  vec_bits,    // its failing cells, bit j for column 4j+m
  output logic [127:0] rd_data      // macro read data, for the classifier
);

  logic         en_q;
  logic         we_q;
  logic         keep_q;
  logic [7:0]   addr_q;
  logic         rslot_q;
  logic [31:0]  inc_q;
  logic [127:0] wr_data;

  // Macro control, registered next to the macro pins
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

  // Failing cells of the vector: loaded before the read slot, held through
  // the write slot, zero otherwise
  always_ff @(posedge clk) begin
    if (vec_load)
      inc_q <= vec_bits;
    else if (!rslot_q)
      inc_q <= '0;
  end

  // Count loop: increment and saturate the failing cells, keep or clear the others
  for (genvar j = 0; j < 32; j++) begin : g_cell
    logic [3:0] count;
    logic [3:0] count_inc;

    assign count     = rd_data[4*j +: 4];
    assign count_inc = (&count) ? count : count + 4'd1;
    assign wr_data[4*j +: 4] = inc_q[j] ? count_inc : (count & {4{keep_q}});
  end

  maia_sram_256x128 u_macro (
    .clk        (clk),
    .enable     (en_q),
    .write      (we_q),
    .address    (addr_q),
    .write_data (wr_data),
    .read_data  (rd_data)
  );

endmodule
