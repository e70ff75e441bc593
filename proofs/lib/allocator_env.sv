// The allocator with free inputs, for properties that must hold in any
// sequence of inputs after a reset
module allocator_env (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       rx_full,
  input  logic [3:0][63:0] rx_header0,
  input  logic [3:0][63:0] rx_header1,
  input  logic [3:0][63:0] rx_header2,
  input  logic [3:0][63:0] rx_header3,
  input  logic [63:0]      sum_data,
  input  logic [7:0]       rec_free
);

  logic [3:0]  alloc_release;
  logic        sum_read;
  logic [1:0]  sum_quadrant;
  logic [7:0]  sum_row;
  logic        rec_write;
  logic [6:0]  rec_address;
  logic [63:0] rec_data;
  logic        rec_commit;
  logic [4:0]  rec_entries;
  logic        busy;
  logic [3:0]  in_record;
  logic        result_valid;
  logic [1:0]  result_quadrant;
  logic [2:0]  result_verdict;
  logic [4:0]  result_lines;
  logic [3:0]  result_rows;
  logic [3:0]  result_cols;
  logic [9:0]  result_ecc;
  logic [15:0] result_sector;
  logic [15:0] result_search_cycles;

  maia_allocator dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_enable          (1'b0),
    .rx_full              (rx_full),
    .rx_header0           (rx_header0),
    .rx_header1           (rx_header1),
    .rx_header2           (rx_header2),
    .rx_header3           (rx_header3),
    .alloc_release        (alloc_release),
    .sum_read             (sum_read),
    .sum_quadrant         (sum_quadrant),
    .sum_row              (sum_row),
    .sum_data             (sum_data),
    .rec_free             (rec_free),
    .rec_write            (rec_write),
    .rec_address          (rec_address),
    .rec_data             (rec_data),
    .rec_commit           (rec_commit),
    .rec_entries          (rec_entries),
    .busy                 (busy),
    .in_record            (in_record),
    .result_valid         (result_valid),
    .result_quadrant      (result_quadrant),
    .result_verdict       (result_verdict),
    .result_lines         (result_lines),
    .result_rows          (result_rows),
    .result_cols          (result_cols),
    .result_ecc           (result_ecc),
    .result_sector        (result_sector),
    .result_search_cycles (result_search_cycles)
  );

  // Reset in the first cycle
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first)
      assume (!rst_n);
  end

  `include "allocator_properties.svh"

endmodule
