// maia_quad_control: phases of the partition and the macro operation of each cycle.
//
// Phases: clear after reset, wait to open a sector (while cfg_hold is high),
// accumulate, drain the last vector, first sweep (one read a cycle), wait for
// the classifier pipeline, column evaluation, wait for the summary link to
// empty, second sweep (read slot and write-zero slot for each row, a read only
// when the summary FIFO has room for it), wait for the pipeline, then open the
// next sector.
//
// op_* is the operation of the macros in the next cycle; the slices register
// it next to the macro pins. The sources never overlap: vector slots occur
// only while accumulating and draining, clears only after reset, sweep
// operations only in their phases.
module maia_quad_control (
  input  logic        clk,
  input  logic        rst_n,        // registered reset, active low
  // macro clear after reset
  input  logic        clr_active,
  input  logic [7:0]  clr_addr,
  // settings
  input  logic        hold,         // registered cfg_hold
  // ingress
  input  logic        take,
  input  logic        take_kind,
  input  logic [7:0]  take_row,
  input  logic        acc_done,
  // classifier and summary link
  input  logic        pipe_busy,    // a sweep row is in the classifier pipeline
  input  logic        eval_done,    // the column evaluation ends with this cycle
  input  logic        tx_empty,     // no header or summary waits in the link
  input  logic        credit_ok,    // the summary FIFO has room for one more row
  // events
  output logic        open,         // the next sector opens at the end of this cycle
  output logic        eval_start,
  output logic        hdr_start,
  output logic        sw2_issue,    // a second-sweep read is issued (takes a credit)
  // next macro operation
  output logic        op_cnt_en,
  output logic        op_ret_en,
  output logic        op_we,
  output logic        op_keep,
  output logic [7:0]  op_addr,
  output logic        rd_issue,     // the next cycle reads a sweep row
  output logic        rd_sweep2,    // that read is of the second sweep
  // status ports
  output logic [15:0] stat_sector,
  output logic [1:0]  stat_state
);

  typedef enum logic [3:0] {
    S_CLEAR  = 4'd0,
    S_OPENW  = 4'd1,
    S_ACC    = 4'd2,
    S_DRAIN  = 4'd3,
    S_SW1    = 4'd4,
    S_SW1W   = 4'd5,
    S_EVAL   = 4'd6,
    S_HDRW   = 4'd7,
    S_SW2    = 4'd8,
    S_FIN    = 4'd9
  } state_t;

  state_t      state_q;
  state_t      state_d;
  logic [7:0]  row_q;
  logic [7:0]  row_d;
  logic        wslot_q;
  logic        wslot_d;
  logic        opened_q;
  logic        vw_q;
  logic        vw_kind_q;
  logic [7:0]  vw_row_q;
  logic [15:0] sector_q;
  logic [1:0]  stat_q;
  logic [1:0]  stat_d;
  logic        sw1_rd;
  logic        sw2_rd;
  logic        sw2_wr;
  logic        row_last;

  assign row_last = (row_q == 8'd255);

  // Phase sequencing
  always_comb begin
    state_d    = state_q;
    row_d      = row_q;
    wslot_d    = wslot_q;
    open       = 1'b0;
    eval_start = 1'b0;
    hdr_start  = 1'b0;
    sw1_rd     = 1'b0;
    sw2_rd     = 1'b0;
    sw2_wr     = 1'b0;
    case (state_q)
      S_CLEAR: begin
        if (!clr_active)
          state_d = S_OPENW;
      end
      S_OPENW: begin
        if (!hold) begin
          open    = 1'b1;
          state_d = S_ACC;
        end
      end
      S_ACC: begin
        if (acc_done)
          state_d = S_DRAIN;
      end
      S_DRAIN: begin
        row_d   = 8'd0;
        state_d = S_SW1;
      end
      S_SW1: begin
        sw1_rd = 1'b1;
        row_d  = row_q + 8'd1;
        if (row_last)
          state_d = S_SW1W;
      end
      S_SW1W: begin
        if (!pipe_busy) begin
          eval_start = 1'b1;
          state_d    = S_EVAL;
        end
      end
      S_EVAL: begin
        if (eval_done)
          state_d = S_HDRW;
      end
      S_HDRW: begin
        if (tx_empty) begin
          hdr_start = 1'b1;
          row_d     = 8'd0;
          wslot_d   = 1'b0;
          state_d   = S_SW2;
        end
      end
      S_SW2: begin
        if (wslot_q) begin
          sw2_wr  = 1'b1;
          wslot_d = 1'b0;
          row_d   = row_q + 8'd1;
          if (row_last)
            state_d = S_FIN;
        end else if (credit_ok) begin
          sw2_rd  = 1'b1;
          wslot_d = 1'b1;
        end
      end
      S_FIN: begin
        if (!pipe_busy)
          state_d = S_OPENW;
      end
      default: begin
        state_d = S_CLEAR;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= S_CLEAR;
      row_q   <= 8'd0;
      wslot_q <= 1'b0;
    end else begin
      state_q <= state_d;
      row_q   <= row_d;
      wslot_q <= wslot_d;
    end
  end

  // Write slot of a vector follows its read slot
  always_ff @(posedge clk) begin
    if (!rst_n)
      vw_q <= 1'b0;
    else
      vw_q <= take;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      vw_kind_q <= take_kind;
      vw_row_q  <= take_row;
    end
  end

  // Next macro operation
  assign op_cnt_en = (vw_q & ~vw_kind_q) | (take & ~take_kind) | clr_active | sw1_rd | sw2_rd | sw2_wr;
  assign op_ret_en = (vw_q & vw_kind_q) | (take & take_kind) | clr_active | sw1_rd | sw2_rd | sw2_wr;
  assign op_we     = vw_q | clr_active | sw2_wr;
  assign op_keep   = vw_q;
  assign op_addr   = ({8{vw_q}} & vw_row_q) | ({8{take}} & take_row) | ({8{clr_active}} & clr_addr)
                   | ({8{sw1_rd | sw2_rd | sw2_wr}} & row_q);
  assign rd_issue  = sw1_rd | sw2_rd;
  assign sw2_issue = sw2_rd;
  assign rd_sweep2 = sw2_rd;

  // Sector number and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_q <= 16'hFFFF;
      opened_q <= 1'b0;
    end else if (open) begin
      sector_q <= sector_q + 16'd1;
      opened_q <= 1'b1;
    end
  end

  always_comb begin
    case (state_d)
      S_CLEAR:                stat_d = 2'd0;
      S_OPENW:                stat_d = opened_q ? 2'd3 : 2'd0;
      S_ACC, S_DRAIN:         stat_d = 2'd1;
      S_SW1, S_SW1W, S_EVAL:  stat_d = 2'd2;
      default:                stat_d = 2'd3;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stat_q <= 2'd0;
    else
      stat_q <= stat_d;
  end

  assign stat_sector = sector_q;
  assign stat_state  = stat_q;

endmodule
