// Allocator against its mutant 108, from the same power-up state and a reset
module miter (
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

  logic [3:0]       gold_alloc_release;
  logic [3:0]       gate_alloc_release;
  logic             gold_sum_read;
  logic             gate_sum_read;
  logic [1:0]       gold_sum_quadrant;
  logic [1:0]       gate_sum_quadrant;
  logic [7:0]       gold_sum_row;
  logic [7:0]       gate_sum_row;
  logic             gold_rec_write;
  logic             gate_rec_write;
  logic [6:0]       gold_rec_address;
  logic [6:0]       gate_rec_address;
  logic [63:0]      gold_rec_data;
  logic [63:0]      gate_rec_data;
  logic             gold_rec_commit;
  logic             gate_rec_commit;
  logic [4:0]       gold_rec_entries;
  logic [4:0]       gate_rec_entries;
  logic             gold_busy;
  logic             gate_busy;
  logic [3:0]       gold_in_record;
  logic [3:0]       gate_in_record;
  logic             gold_result_valid;
  logic             gate_result_valid;
  logic [1:0]       gold_result_quadrant;
  logic [1:0]       gate_result_quadrant;
  logic [2:0]       gold_result_verdict;
  logic [2:0]       gate_result_verdict;
  logic [4:0]       gold_result_lines;
  logic [4:0]       gate_result_lines;
  logic [3:0]       gold_result_rows;
  logic [3:0]       gate_result_rows;
  logic [3:0]       gold_result_cols;
  logic [3:0]       gate_result_cols;
  logic [9:0]       gold_result_ecc;
  logic [9:0]       gate_result_ecc;
  logic [15:0]      gold_result_sector;
  logic [15:0]      gate_result_sector;
  logic [15:0]      gold_result_search_cycles;
  logic [15:0]      gate_result_search_cycles;

  maia_allocator gold (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .scan_enable               (1'b0),
    .rx_full                   (rx_full),
    .rx_header0                (rx_header0),
    .rx_header1                (rx_header1),
    .rx_header2                (rx_header2),
    .rx_header3                (rx_header3),
    .sum_data                  (sum_data),
    .rec_free                  (rec_free),
    .alloc_release             (gold_alloc_release),
    .sum_read                  (gold_sum_read),
    .sum_quadrant              (gold_sum_quadrant),
    .sum_row                   (gold_sum_row),
    .rec_write                 (gold_rec_write),
    .rec_address               (gold_rec_address),
    .rec_data                  (gold_rec_data),
    .rec_commit                (gold_rec_commit),
    .rec_entries               (gold_rec_entries),
    .busy                      (gold_busy),
    .in_record                 (gold_in_record),
    .result_valid              (gold_result_valid),
    .result_quadrant           (gold_result_quadrant),
    .result_verdict            (gold_result_verdict),
    .result_lines              (gold_result_lines),
    .result_rows               (gold_result_rows),
    .result_cols               (gold_result_cols),
    .result_ecc                (gold_result_ecc),
    .result_sector             (gold_result_sector),
    .result_search_cycles      (gold_result_search_cycles)
  );

  gate_maia_allocator gate (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .scan_enable               (1'b0),
    .rx_full                   (rx_full),
    .rx_header0                (rx_header0),
    .rx_header1                (rx_header1),
    .rx_header2                (rx_header2),
    .rx_header3                (rx_header3),
    .sum_data                  (sum_data),
    .rec_free                  (rec_free),
    .alloc_release             (gate_alloc_release),
    .sum_read                  (gate_sum_read),
    .sum_quadrant              (gate_sum_quadrant),
    .sum_row                   (gate_sum_row),
    .rec_write                 (gate_rec_write),
    .rec_address               (gate_rec_address),
    .rec_data                  (gate_rec_data),
    .rec_commit                (gate_rec_commit),
    .rec_entries               (gate_rec_entries),
    .busy                      (gate_busy),
    .in_record                 (gate_in_record),
    .result_valid              (gate_result_valid),
    .result_quadrant           (gate_result_quadrant),
    .result_verdict            (gate_result_verdict),
    .result_lines              (gate_result_lines),
    .result_rows               (gate_result_rows),
    .result_cols               (gate_result_cols),
    .result_ecc                (gate_result_ecc),
    .result_sector             (gate_result_sector),
    .result_search_cycles      (gate_result_search_cycles)
  );

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // Same power-up state, then reset
  always_comb begin
    if (first) begin
      assume (!rst_n);
      `include "start.svh"
    end
  end

  // Outputs
  always_comb begin
    assert (gold_alloc_release == gate_alloc_release);
    assert (gold_sum_read == gate_sum_read);
    assert (gold_sum_quadrant == gate_sum_quadrant);
    assert (gold_sum_row == gate_sum_row);
    assert (gold_rec_write == gate_rec_write);
    assert (gold_rec_address == gate_rec_address);
    assert (gold_rec_data == gate_rec_data);
    assert (gold_rec_commit == gate_rec_commit);
    assert (gold_rec_entries == gate_rec_entries);
    assert (gold_busy == gate_busy);
    assert (gold_in_record == gate_in_record);
    assert (gold_result_valid == gate_result_valid);
    assert (gold_result_quadrant == gate_result_quadrant);
    assert (gold_result_verdict == gate_result_verdict);
    assert (gold_result_lines == gate_result_lines);
    assert (gold_result_rows == gate_result_rows);
    assert (gold_result_cols == gate_result_cols);
    assert (gold_result_ecc == gate_result_ecc);
    assert (gold_result_sector == gate_result_sector);
    assert (gold_result_search_cycles == gate_result_search_cycles);
  end

  // Lemmas: the state is one of the 15 codes, every other register agrees,
  // and the column found agrees when it is a hit and when it becomes a
  // section entry
  always_comb begin
    if (!first)
      assert (gold.state <= 4'd14);
    `include "state.svh"
    if (gold.u_find.hit)
      assert (gold.u_find.column == gate.u_find.column);
    if (gold.column_hit)
      assert (gold.column_index == gate.column_index);
  end

endmodule
