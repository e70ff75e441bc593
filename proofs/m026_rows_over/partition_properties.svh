// The tally starts only when idle, and the mask is read (header words, second
// sweep) only after its evaluation, with the row count and spare rows it used
logic       finished = 1'b0;
logic [3:0] spare_rows_start;
logic [8:0] must_rows_start;

always_ff @(posedge clk) begin
  if (dut.u_class.u_tally.start) begin
    finished         <= 1'b0;
    spare_rows_start <= dut.u_class.u_tally.spare_rows;
    must_rows_start  <= dut.u_class.u_tally.must_rows;
  end else if (dut.u_class.u_tally.done) begin
    finished <= 1'b1;
  end
end

always_comb begin
  if (reset_seen && dut.u_class.u_tally.start)
    assert (!dut.u_class.u_tally.run_q && !dut.u_class.u_tally.e2_q && !dut.u_class.u_tally.e3_q);
  if (reset_seen && (dut.u_tx.load_hdr || (dut.u_class.v_q[2] && dut.u_class.sw2_q[2])))
    assert (finished && dut.must_rows == must_rows_start && dut.spare_rows == spare_rows_start);
end
