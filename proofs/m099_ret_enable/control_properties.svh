// The retention slice sees the slot pattern that its proof assumes
logic       reset_last;
logic       en_last;
logic       we_last;
logic [7:0] addr_last;
logic       load_last;

always_ff @(posedge clk) begin
  reset_last <= rst_n;
  en_last    <= op_ret_en;
  we_last    <= op_we;
  addr_last  <= op_addr;
  load_last  <= vec_load;
end

always_comb begin
  if (!first && rst_n && op_we && !op_ret_en)
    assert (reset_last && !we_last && addr_last == op_addr && op_keep && !vec_load && !load_last);
  if (!first && rst_n && op_we && op_ret_en && op_keep)
    assert (reset_last && en_last && !we_last && addr_last == op_addr);
end
