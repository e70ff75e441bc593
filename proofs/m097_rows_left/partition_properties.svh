// The tally's settings and must-repair row count hold while it shifts
logic [3:0] spare_rows_last;
logic [8:0] must_rows_last;

always_ff @(posedge clk) begin
  spare_rows_last <= dut.u_class.u_tally.spare_rows;
  must_rows_last  <= dut.u_class.u_tally.must_rows;
end

always_comb begin
  if (reset_seen && dut.u_class.u_tally.run_q)
    assert (dut.u_class.u_tally.spare_rows == spare_rows_last
            && dut.u_class.u_tally.must_rows == must_rows_last);
end
