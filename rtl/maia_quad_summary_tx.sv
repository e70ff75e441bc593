// maia_quad_summary_tx: the 64-bit summary link, with a small FIFO.
//
// sum_valid and sum_data come from flops and sum_ready is registered, so the
// partition learns one cycle late whether its word was taken. A word is
// therefore held until the registered sum_ready shows that it was taken in a
// cycle in which it was offered; only then is the next word loaded. A word is
// offered at least two cycles, and the link moves at most one word every two
// cycles (the receiver's ready is low in the cycle after a transfer).
//
// The header (four words, from the header registers) goes first once
// hdr_start is given, then the row summaries from the FIFO. The second sweep
// issues a row only with a credit: credits count the FIFO entries that are
// neither filled nor reserved by a row in the classifier pipeline.
module maia_quad_summary_tx (
  input  logic        clk,
  input  logic        rst_n,        // registered reset, active low
  // row summaries
  input  logic        push,
  input  logic [56:0] push_data,
  input  logic        issue,        // a second-sweep row takes a credit
  output logic        credit_ok,
  // header
  input  logic        hdr_start,
  input  logic [63:0] hdr0,
  input  logic [63:0] hdr1,
  input  logic [63:0] hdr2,
  input  logic [63:0] hdr3,
  output logic        empty,        // no header word or summary waits
  // port
  output logic        sum_valid,
  input  logic        sum_ready,
  output logic [63:0] sum_data
);

  localparam int DEPTH = 4;

  logic [56:0] mem_q [DEPTH];
  logic [1:0]  wr_ptr_q;
  logic [1:0]  rd_ptr_q;
  logic [2:0]  count_q;
  logic [2:0]  credit_q;
  logic [2:0]  hdr_left_q;
  logic [1:0]  hdr_idx_q;
  logic        ready_q;
  logic        valid_q;
  logic        offered_q;            // the word in the output register was offered last cycle
  logic [63:0] data_q;
  logic        taken;
  logic        free;
  logic        hdr_pend;
  logic        load_hdr;
  logic        load_fifo;
  logic [63:0] hdr_word;

  assign taken     = valid_q & offered_q & ready_q;
  assign free      = ~valid_q | taken;
  assign hdr_pend  = (hdr_left_q != 3'd0);
  assign load_hdr  = free & hdr_pend;
  assign load_fifo = free & ~hdr_pend & (count_q != 3'd0);

  always_comb begin
    case (hdr_idx_q)
      2'd0:    hdr_word = hdr0;
      2'd1:    hdr_word = hdr1;
      2'd2:    hdr_word = hdr2;
      default: hdr_word = hdr3;
    endcase
  end

  // FIFO
  always_ff @(posedge clk) begin
    if (push)
      mem_q[wr_ptr_q] <= push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr_q <= 2'd0;
      rd_ptr_q <= 2'd0;
      count_q  <= 3'd0;
      credit_q <= 3'(DEPTH);
    end else begin
      wr_ptr_q <= wr_ptr_q + {1'b0, push};
      rd_ptr_q <= rd_ptr_q + {1'b0, load_fifo};
      count_q  <= count_q + {2'd0, push} - {2'd0, load_fifo};
      credit_q <= credit_q - {2'd0, issue} + {2'd0, load_fifo};
    end
  end

  // Header words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_left_q <= 3'd0;
      hdr_idx_q  <= 2'd0;
    end else if (hdr_start) begin
      hdr_left_q <= 3'd4;
      hdr_idx_q  <= 2'd0;
    end else if (load_hdr) begin
      hdr_left_q <= hdr_left_q - 3'd1;
      hdr_idx_q  <= hdr_idx_q + 2'd1;
    end
  end

  // Output register and registered sum_ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q   <= 1'b0;
      valid_q   <= 1'b0;
      offered_q <= 1'b0;
      data_q    <= 64'd0;
    end else begin
      ready_q   <= sum_ready;
      valid_q   <= load_hdr | load_fifo | (valid_q & ~free);
      offered_q <= valid_q & ~free;
      if (load_hdr)
        data_q <= hdr_word;
      else if (load_fifo)
        data_q <= {7'd0, mem_q[rd_ptr_q]};
    end
  end

  assign credit_ok = (credit_q != 3'd0);
  assign empty     = (count_q == 3'd0) & ~hdr_pend;
  assign sum_valid = valid_q;
  assign sum_data  = data_q;

endmodule
