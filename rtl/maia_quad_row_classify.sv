// maia_quad_row_classify: class of every cell of a row (classifier stage 1).
//
// From the read data of the four count macros and the retention macro, the
// class of each of the 128 cells is registered as a 2-bit code:
// 0 none, 1 hard, 2 soft, 3 marginal, and with it whether the cell is a fail
// (its class is in fail_classes), so that stage 2 counts the fails straight
// from flops. The count of column c is bits 4(c/4)+3 to 4(c/4) of count
// macro c mod 4, its retention bit is bit c of the retention macro.
module maia_quad_row_classify (
  input  logic         clk,
  input  logic [127:0] rd_cnt0,     // count macros 0 to 3
  input  logic [127:0] rd_cnt1,
  input  logic [127:0] rd_cnt2,
  input  logic [127:0] rd_cnt3,
  input  logic [127:0] rd_ret,      // retention macro
  input  logic [3:0]   thr_hard,
  input  logic [3:0]   thr_soft,
  input  logic [2:0]   fail_classes,
  output logic [255:0] cls,         // registered, bits 2c+1 to 2c for column c
  output logic [127:0] fail         // registered, bit c for column c
);

  logic         hard_on;
  logic         soft_on;
  logic [255:0] cls_d;
  logic [127:0] fail_d;

  assign hard_on = (thr_hard != 4'd0);
  assign soft_on = (thr_soft != 4'd0);

  for (genvar j = 0; j < 32; j++) begin : g_group
    for (genvar m = 0; m < 4; m++) begin : g_cell
      logic [3:0] count;
      logic       ret;
      logic       is_hard;
      logic       is_soft;

      if (m == 0) begin : g_m0
        assign count = rd_cnt0[4*j +: 4];
      end else if (m == 1) begin : g_m1
        assign count = rd_cnt1[4*j +: 4];
      end else if (m == 2) begin : g_m2
        assign count = rd_cnt2[4*j +: 4];
      end else begin : g_m3
        assign count = rd_cnt3[4*j +: 4];
      end

      assign ret  = rd_ret[4*j + m];
      assign is_hard = hard_on & (count >= thr_hard);
      assign is_soft = soft_on & (count >= thr_soft);
      // code 1 hard, 2 soft, 3 marginal, 0 none
      assign cls_d[2*(4*j+m)]     = is_hard | (~is_soft & ret);
      assign cls_d[2*(4*j+m) + 1] = ~is_hard & (is_soft | ret);
      assign fail_d[4*j+m]        = (is_hard & fail_classes[0]) | (~is_hard & is_soft & fail_classes[1])
                                  | (~is_hard & ~is_soft & ret & fail_classes[2]);
    end
  end

  always_ff @(posedge clk) begin
    cls  <= cls_d;
    fail <= fail_d;
  end

endmodule
