// With more must-repair rows than spare rows the allocator goes from CHECK to
// SPACE, HEADER and COMMIT: it reads no summary and uses neither the mask nor
// the must-repair column count. State codes in the order of the allocator's
// state_t.
localparam logic [3:0] IDLE   = 4'd0;
localparam logic [3:0] LOAD   = 4'd1;
localparam logic [3:0] CHECK  = 4'd2;
localparam logic [3:0] SPACE  = 4'd9;
localparam logic [3:0] HEADER = 4'd13;
localparam logic [3:0] COMMIT = 4'd14;

always_comb begin
  if (!first && dut.rows_over_q) begin
    assert (dut.state == IDLE || dut.state == LOAD || dut.state == CHECK
            || dut.state == SPACE || dut.state == HEADER || dut.state == COMMIT);
    assert (!dut.sum_read && !dut.column_hit);
  end
  if (!first && dut.state == CHECK && dut.rows_over_q)
    assert (dut.state_next == SPACE);
end
