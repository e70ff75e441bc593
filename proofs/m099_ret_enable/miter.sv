// Retention slice and macro against mutant 99, with the slot pattern that the
// partition's controller gives the slice
module miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         op_en,
  input  logic         op_we,
  input  logic         op_keep,
  input  logic [7:0]   op_addr,
  input  logic         vec_load,
  input  logic [127:0] vec_bits,
  input  logic [7:0]   track
);

  logic [127:0] gold_rd_data;
  logic [127:0] gate_rd_data;

  maia_quad_retention_slice gold (
    .clk      (clk),
    .rst_n    (rst_n),
    .op_en    (op_en),
    .op_we    (op_we),
    .op_keep  (op_keep),
    .op_addr  (op_addr),
    .vec_load (vec_load),
    .vec_bits (vec_bits),
    .rd_data  (gold_rd_data)
  );

  gate_maia_quad_retention_slice gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .op_en    (op_en),
    .op_we    (op_we),
    .op_keep  (op_keep),
    .op_addr  (op_addr),
    .vec_load (vec_load),
    .vec_bits (vec_bits),
    .rd_data  (gate_rd_data)
  );

  // Inputs of the last cycle, and whether the original macro was enabled at
  // the last edge
  logic       first = 1'b1;
  logic       reset_last;
  logic       en_last;
  logic       we_last;
  logic [7:0] addr_last;
  logic       load_last;
  logic       gold_acted;
  logic [7:0] addr_acted;
  logic [7:0] track_last;

  always_ff @(posedge clk) begin
    first      <= 1'b0;
    reset_last <= rst_n;
    en_last    <= op_en;
    we_last    <= op_we;
    addr_last  <= op_addr;
    load_last  <= vec_load;
    gold_acted <= gold.en_q;
    addr_acted <= gold.addr_q;
    track_last <= track;
  end

  // Same power-up state, then reset
  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (gold.u_macro.u_macro.mem[track] == gate.u_macro.u_macro.mem[track]);
      `include "start.svh"
    end
  end

  // A write without the retention macro is the write slot of a write-trial
  // vector: its read slot was the cycle before, on the same row, and no
  // retention vector is near. A write that keeps the row follows the read
  // slot of the same row, in which the retention macro was enabled.
  always_comb begin
    if (!first && rst_n && op_we && !op_en)
      assume (reset_last && !we_last && addr_last == op_addr && op_keep && !vec_load && !load_last);
    if (!first && rst_n && op_we && op_en && op_keep)
      assume (reset_last && en_last && !we_last && addr_last == op_addr);
  end

  // The macros are compared at one row, any row, held for the whole run, so
  // the proof covers every row
  always_comb begin
    if (!first)
      assume (track == track_last);
  end

  // Outputs: the read data of the row agrees after every edge at which the
  // original macro was enabled, which is when the partition reads it
  always_comb begin
    if (!first && gold_acted && addr_acted == track)
      assert (gold_rd_data == gate_rd_data);
  end

  // Lemmas: the macros hold the same row, the mutant is enabled whenever the
  // original is, and before a write of its own the mutant holds in its read
  // data the row it writes back
  always_comb begin
    `include "state.svh"
    assert (gold.u_macro.u_macro.mem[track] == gate.u_macro.u_macro.mem[track]);
    if (!first) begin
      assert (gate.en_q == reset_last);
      if (gold.en_q)
        assert (gate.en_q);
      if (gate.en_q && gate.we_q && !gold.en_q)
        assert (gate.keep_q && gate.set_q == '0
                && gate.u_macro.u_macro.rd_out == gate.u_macro.u_macro.mem[gate.addr_q]);
    end
  end

endmodule
