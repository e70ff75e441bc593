// Unit testbench of maia_quad_column_tally, checked against the must-repair column rule
`timescale 1ns/1ps

module maia_quad_column_tally_tb;

  localparam int COLUMNS = 128;
  localparam int ROWS    = 256;
  localparam int LANE    = 16;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_enable = 1'b0;
  logic         upd = 1'b0;
  logic         row_ok = 1'b0;
  logic [127:0] fail_hard = '0;
  logic [127:0] fail_ecc = '0;
  logic         clear = 1'b0;
  logic         start = 1'b0;
  logic [3:0]   spare_rows = '0;
  logic [8:0]   must_rows = '0;
  logic [8:0]   ecc_budget = '0;
  wire          done;
  wire  [127:0] mask;
  wire  [7:0]   must_cols;

  int seed = 1;
  int cycles = 0;
  int cases = 0;
  int misses = 0;
  logic [127:0] last_mask = 'x;

  // Wanted tallies of the next sweep, and the tallies counted from what was driven
  int hard_target [COLUMNS];
  int ecc_target  [COLUMNS];
  int hard_tally  [COLUMNS];
  int ecc_tally   [COLUMNS];

  maia_quad_column_tally dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .upd         (upd),
    .row_ok      (row_ok),
    .fail_hard   (fail_hard),
    .fail_ecc    (fail_ecc),
    .clear       (clear),
    .start       (start),
    .spare_rows  (spare_rows),
    .must_rows   (must_rows),
    .ecc_budget  (ecc_budget),
    .done        (done),
    .mask        (mask),
    .must_cols   (must_cols)
  );

  always #5 clk = ~clk;

  always @(posedge clk)
    cycles++;

  // Random helpers
  function automatic int pick(int low, int high);
    return low + int'($unsigned($random(seed)) % (high - low + 1));
  endfunction

  function automatic logic [127:0] random_bits();
    return {$random(seed), $random(seed), $random(seed), $random(seed)};
  endfunction

  function automatic int threshold(int spare, int must);
    return spare > must ? spare - must : 0;
  endfunction

  // Reference rule
  function automatic bit expected(int column, int spare, int must, int budget);
    int rows_left;
    int excess;
    rows_left = spare - must;
    excess    = ecc_tally[column] > budget ? ecc_tally[column] - budget : 0;
    return hard_tally[column] + excess > rows_left;
  endfunction

  // Column targets
  task automatic fill_zero();
    for (int c = 0; c < COLUMNS; c++) begin
      hard_target[c] = 0;
      ecc_target[c]  = 0;
    end
  endtask

  task automatic fill_random(int max_hard, int max_ecc);
    for (int c = 0; c < COLUMNS; c++) begin
      hard_target[c] = pick(0, 3) == 0 ? 0 : pick(0, max_hard);
      ecc_target[c]  = pick(0, 3) == 0 ? 0 : pick(0, max_ecc);
    end
  endtask

  // Needs from two below to two above the threshold, split at random
  // between hard fails and ecc fails over the budget
  task automatic fill_near(int limit, int budget);
    int need;
    int excess;
    for (int c = 0; c < COLUMNS; c++) begin
      need           = limit + c % 5 - 2;
      need           = need < 0 ? 0 : need;
      hard_target[c] = pick(0, need);
      excess         = need - hard_target[c];
      ecc_target[c]  = excess > 0 ? budget + excess : pick(0, budget < 6 ? budget : 6);
    end
  endtask

  task automatic fill_budget_edge(int limit, int budget);
    for (int c = 0; c < COLUMNS; c++) begin
      case (c % 6)
        0: begin hard_target[c] = limit; ecc_target[c] = budget > 0 ? budget - 1 : 0; end
        1: begin hard_target[c] = limit; ecc_target[c] = budget; end
        2: begin hard_target[c] = limit; ecc_target[c] = budget + 1; end
        3: begin hard_target[c] = 0; ecc_target[c] = budget + limit; end
        4: begin hard_target[c] = 0; ecc_target[c] = budget + limit + 1; end
        default: begin hard_target[c] = limit > 0 ? limit - 1 : 0; ecc_target[c] = budget + 1; end
      endcase
    end
  endtask

  // Tallies around 16 and well beyond, for 15 rows left
  task automatic fill_wide(int budget);
    for (int c = 0; c < COLUMNS; c++) begin
      case (c % 8)
        0: begin hard_target[c] = 15; ecc_target[c] = 0; end
        1: begin hard_target[c] = 16; ecc_target[c] = 0; end
        2: begin hard_target[c] = 17; ecc_target[c] = budget; end
        3: begin hard_target[c] = 0;  ecc_target[c] = budget + 15; end
        4: begin hard_target[c] = 0;  ecc_target[c] = budget + 16; end
        5: begin hard_target[c] = 8;  ecc_target[c] = budget + 8; end
        6: begin hard_target[c] = 9;  ecc_target[c] = budget + 9; end
        default: begin hard_target[c] = 7; ecc_target[c] = budget + 8; end
      endcase
    end
    hard_target[126] = 0;
    ecc_target[126]  = budget + 48;
    hard_target[127] = 48;
    ecc_target[127]  = 0;
  endtask

  // Every row of the sweep used, sized for a budget of 241 and 15 rows left
  task automatic fill_full();
    for (int c = 0; c < COLUMNS; c++) begin
      case (c % 8)
        0: begin hard_target[c] = 256; ecc_target[c] = 0; end
        1: begin hard_target[c] = 0;   ecc_target[c] = 256; end
        2: begin hard_target[c] = 1;   ecc_target[c] = 255; end
        3: begin hard_target[c] = 16;  ecc_target[c] = 240; end
        4: begin hard_target[c] = 15;  ecc_target[c] = 241; end
        5: begin hard_target[c] = 0;   ecc_target[c] = 0; end
        6: begin hard_target[c] = 128; ecc_target[c] = 128; end
        default: begin hard_target[c] = 2; ecc_target[c] = 254; end
      endcase
    end
  endtask

  // One row or idle cycle
  task automatic drive_row(bit ok, logic [127:0] hard, logic [127:0] ecc);
    upd       = 1'b1;
    row_ok    = ok;
    fail_hard = hard;
    fail_ecc  = ecc & ~hard;
    if (ok) begin
      for (int c = 0; c < COLUMNS; c++) begin
        hard_tally[c] += int'(fail_hard[c]);
        ecc_tally[c]  += int'(fail_ecc[c]);
      end
    end
    @(negedge clk);
  endtask

  task automatic drive_idle();
    upd       = 1'b0;
    row_ok    = pick(0, 1);
    fail_hard = random_bits();
    fail_ecc  = random_bits();
    @(negedge clk);
  endtask

  // First sweep: the target rows in order, with must-repair rows and idle
  // cycles carrying random fails mixed in
  task automatic sweep(int must_count);
    int length;
    int ok_row;
    int must_row;
    logic [127:0] hard;
    logic [127:0] ecc;

    length = 0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (hard_target[c] + ecc_target[c] > length)
        length = hard_target[c] + ecc_target[c];
      hard_tally[c] = 0;
      ecc_tally[c]  = 0;
    end
    if (length > ROWS)
      $fatal(1, "FAIL case %0d asks for %0d rows", cases, length);
    if (must_count > ROWS - length)
      must_count = ROWS - length;

    ok_row   = 0;
    must_row = 0;
    while (ok_row < length || must_row < must_count) begin
      if (pick(0, 7) == 0)
        drive_idle();
      if (must_row < must_count && (ok_row == length || pick(0, length + must_count) < must_count)) begin
        drive_row(1'b0, random_bits(), random_bits());
        must_row++;
      end else begin
        for (int c = 0; c < COLUMNS; c++) begin
          hard[c] = ok_row < hard_target[c];
          ecc[c]  = ok_row >= hard_target[c] && ok_row < hard_target[c] + ecc_target[c];
        end
        drive_row(1'b1, hard, ecc);
        ok_row++;
      end
    end
    drive_idle();
  endtask

  // Evaluation and check
  task automatic evaluate(string name, int spare, int must, int budget);
    int wait_cycles;
    int count;
    int shown;
    bit want;

    // The second sweep reads the mask while the next sector's tallies build up
    if (cases > 1 && mask !== last_mask) begin
      $display("FAIL case %0d (%s): the mask of case %0d changed before start", cases, name, cases - 1);
      misses++;
    end

    // Scramble spare_rows and must_rows once start has sampled them. ecc_budget
    // is held, because the partition holds it for the whole sector.
    start = 1'b1;
    @(negedge clk);
    start      = 1'b0;
    spare_rows = 4'(pick(0, 15));
    must_rows  = 9'(pick(0, 511));

    wait_cycles = 0;
    while (done !== 1'b1) begin
      if (done !== 1'b0 || wait_cycles == 2 * LANE + 8) begin
        $display("FAIL case %0d (%s): done is %b after %0d cycles", cases, name, done, wait_cycles);
        $fatal(1, "FAIL case %0d", cases);
      end
      @(negedge clk);
      wait_cycles++;
    end

    // The last column enters the mask at the edge that ends the done cycle
    @(negedge clk);
    if (done !== 1'b0) begin
      $display("FAIL case %0d (%s): done is high for more than one cycle", cases, name);
      misses++;
    end

    count = 0;
    shown = 0;
    for (int c = 0; c < COLUMNS; c++) begin
      want = expected(c, spare, must, budget);
      count += int'(want);
      if (mask[c] !== want) begin
        misses++;
        if (shown < 8)
          $display("FAIL case %0d (%s, spare_rows %0d, must_rows %0d, ecc_budget %0d) column %0d: mask %b, expected %b (hard %0d, ecc %0d)",
                   cases, name, spare, must, budget, c, mask[c], want, hard_tally[c], ecc_tally[c]);
        shown++;
      end
    end
    if (shown > 8)
      $display("FAIL case %0d (%s): %0d more columns", cases, name, shown - 8);
    if (must_cols !== 8'(count)) begin
      misses++;
      $display("FAIL case %0d (%s): must_cols %0d, expected %0d", cases, name, must_cols, count);
    end
    last_mask = mask;
  endtask

  task automatic run_case(string name, int spare, int must, int budget);
    cases++;
    spare_rows = 4'(spare);
    must_rows  = 9'(must);
    ecc_budget = 9'(budget);
    sweep(must);
    evaluate(name, spare, must, budget);
  endtask

  initial begin
    int spare;
    int must;
    int budget;
    int first_seed;

    void'($value$plusargs("seed=%d", seed));
    first_seed = seed;

    // Reset, then clear the tallies for one lane length
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    clear = 1'b1;
    repeat (LANE) @(negedge clk);
    clear = 1'b0;
    @(negedge clk);

    // Baseline
    fill_zero();
    run_case("no fails", 4, 0, 32);
    fill_random(8, 16);
    run_case("random, no must rows", 4, 0, 8);

    // must_rows above spare_rows
    fill_near(0, 8);
    run_case("must over by one", 7, 8, 8);
    fill_near(0, 4);
    run_case("must over by two", 7, 9, 4);
    fill_zero();
    run_case("must 8, no spares", 0, 8, 0);
    fill_random(6, 20);
    run_case("must 12", 2, 12, 16);
    fill_near(0, 2);
    run_case("must 15", 14, 15, 2);
    fill_near(0, 2);
    run_case("must 16", 15, 16, 2);
    fill_near(0, 3);
    run_case("must 24", 15, 24, 3);
    fill_zero();
    run_case("every row must-repair", 3, 256, 32);

    // rows_left met exactly
    fill_near(0, 6);
    run_case("rows left 0", 8, 8, 6);
    fill_near(0, 3);
    run_case("rows left 0, no spares", 0, 0, 3);
    fill_near(1, 0);
    run_case("rows left 1", 9, 8, 0);
    fill_near(3, 20);
    run_case("rows left 3", 4, 1, 20);
    fill_near(7, 5);
    run_case("rows left 7", 15, 8, 5);
    fill_near(15, 10);
    run_case("rows left 15", 15, 0, 10);

    // ecc_budget edge
    fill_budget_edge(2, 24);
    run_case("budget edge, rows left 2", 6, 4, 24);
    fill_budget_edge(3, 0);
    run_case("budget edge, no budget", 5, 2, 0);
    fill_budget_edge(0, 12);
    run_case("budget edge, rows left 0", 3, 3, 12);
    fill_budget_edge(0, 9);
    run_case("budget edge, must over", 6, 9, 9);
    fill_random(4, 60);
    run_case("budget above every tally", 6, 0, 300);

    // Wide tallies
    fill_wide(5);
    run_case("tallies past 16", 15, 0, 5);
    fill_full();
    run_case("every row used", 15, 0, 241);
    fill_full();
    run_case("every row used, no budget", 15, 0, 0);

    // Random settings
    repeat (8) begin
      spare  = pick(0, 15);
      must   = pick(0, 20);
      budget = pick(0, 24);
      fill_random(threshold(spare, must) + 4, budget + threshold(spare, must) + 4);
      run_case("random", spare, must, budget);
    end

    if (misses > 0)
      $fatal(1, "FAIL %0d misses in %0d cases", misses, cases);
    $display("PASS maia_quad_column_tally_tb: %0d cases, %0d columns, %0d cycles, seed %0d",
             cases, cases * COLUMNS, cycles, first_seed);
    $finish;
  end

endmodule
