// Stage 1 of the classifier takes a row only after an edge at which the
// retention macro was enabled
logic ret_acted;

always_ff @(posedge clk) begin
  ret_acted <= dut.u_ret.en_q;
end

always_comb begin
  if (reset_seen && dut.u_class.v_q[1])
    assert (ret_acted);
end
