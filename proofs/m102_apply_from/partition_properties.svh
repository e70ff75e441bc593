// stat_sector changes only two cycles after cfg_hold was low, or two cycles
// after the partition's reset input was low
logic [1:0]  age = 2'd0;
logic [15:0] stat_last;
logic        hold_last1;
logic        hold_last2;
logic        reset_last1;
logic        reset_last2;

always_ff @(posedge clk) begin
  age         <= (age == 2'd2) ? age : age + 2'd1;
  stat_last   <= stat_sector;
  hold_last1  <= cfg_hold;
  hold_last2  <= hold_last1;
  reset_last1 <= rst_n;
  reset_last2 <= reset_last1;
end

always_comb begin
  if (age == 2'd2 && stat_sector != stat_last)
    assert (!hold_last2 || !reset_last2);
end
