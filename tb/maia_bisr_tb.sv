// Self-checking top-level testbench of maia_bisr
module maia_bisr_tb;

  localparam int QUADS       = 4;
  localparam int MAX_VECTORS = 65536;
  localparam int MAX_ENTRIES = 16384;
  localparam int MAX_SECTORS = 256;

  localparam logic [7:0] REG_ID      = 8'h00;
  localparam logic [7:0] REG_TRIALS  = 8'h01;
  localparam logic [7:0] REG_THRESH  = 8'h02;
  localparam logic [7:0] REG_POLICY  = 8'h03;
  localparam logic [7:0] REG_SPARES  = 8'h04;
  localparam logic [7:0] REG_COMMIT  = 8'h05;
  localparam logic [7:0] REG_STATUS  = 8'h06;
  localparam logic [7:0] REG_ERROR   = 8'h07;
  localparam logic [7:0] REG_VERDICT = 8'h08;
  localparam logic [7:0] REG_SEARCH  = 8'h0C;

  localparam logic [31:0] ID_VALUE      = 32'h4D42_4952;
  localparam logic [31:0] TRIALS_RESET  = 32'h0000_0001;
  localparam logic [31:0] THRESH_RESET  = 32'h0000_0102;
  localparam logic [31:0] POLICY_RESET  = 32'h0000_0607;
  localparam logic [31:0] SPARES_RESET  = 32'h0020_0204;
  localparam logic [31:0] TRIALS_MASK   = 32'h0000_000F;
  localparam logic [31:0] THRESH_MASK   = 32'h0000_0F0F;
  localparam logic [31:0] POLICY_MASK   = 32'h0000_0707;
  localparam logic [31:0] SPARES_MASK   = 32'h01FF_0F0F;

  localparam int RESET_CYCLES     = 16;
  localparam int REG_RESET_CYCLES = 8;
  localparam int INITIAL_RESET    = 40;
  localparam int CLEAR_CYCLES     = 256;
  localparam int READY_LIMIT      = 300;
  // First sweep reads a row a cycle, the second takes two cycles a row
  localparam int CLOSE_CYCLES     = 256 + 512;
  localparam int ACK_LIMIT        = 80;
  localparam int STALL_LIMIT      = 30000;
  localparam int LOOKAHEAD        = 3;

  localparam int TRAFFIC_OFF    = 0;
  localparam int TRAFFIC_CASE   = 1;
  localparam int TRAFFIC_RANDOM = 2;

  localparam int FUSE_ALWAYS = 0;
  localparam int FUSE_RANDOM = 1;
  localparam int FUSE_STALL  = 2;

  localparam int RESET_CORE = 0;
  localparam int RESET_PORT = 1;
  localparam int RESET_BOTH = 2;

  localparam logic [143:0] SENTINEL_VECTOR   = {4'hE, 140'h0};
  localparam logic [127:0] SENTINEL_SETTINGS = {4{32'hDEAD_BEEF}};
  localparam logic [63:0]  END_OF_SECTIONS   = 64'hFFFF_FFFF_FFFF_FFFF;

  // Ports
  logic               clk = 1'b0;
  logic               reg_clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               reg_rst_n = 1'b0;

  logic [QUADS-1:0]   fv_valid = '0;
  wire  [QUADS-1:0]   fv_ready;
  logic [QUADS-1:0]   fv_kind = '0;
  logic [QUADS-1:0]   fv_last = '0;
  logic [7:0]         fv_row [QUADS];
  logic [127:0]       fv_bits [QUADS];

  wire                fuse_valid;
  logic               fuse_ready = 1'b0;
  wire                fuse_last;
  wire  [31:0]        fuse_data;

  logic               reg_req = 1'b0;
  wire                reg_ack;
  logic               reg_write = 1'b0;
  logic [7:0]         reg_addr = '0;
  logic [31:0]        reg_wdata = '0;
  wire  [31:0]        reg_rdata;

  logic               test_mode = 1'b0;
  logic               scan_enable = 1'b0;
  logic [39:0]        scan_in = '0;
  wire  [39:0]        scan_out;

  maia_bisr dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fv0_valid   (fv_valid[0]),
    .fv0_ready   (fv_ready[0]),
    .fv0_kind    (fv_kind[0]),
    .fv0_last    (fv_last[0]),
    .fv0_row     (fv_row[0]),
    .fv0_bits    (fv_bits[0]),
    .fv1_valid   (fv_valid[1]),
    .fv1_ready   (fv_ready[1]),
    .fv1_kind    (fv_kind[1]),
    .fv1_last    (fv_last[1]),
    .fv1_row     (fv_row[1]),
    .fv1_bits    (fv_bits[1]),
    .fv2_valid   (fv_valid[2]),
    .fv2_ready   (fv_ready[2]),
    .fv2_kind    (fv_kind[2]),
    .fv2_last    (fv_last[2]),
    .fv2_row     (fv_row[2]),
    .fv2_bits    (fv_bits[2]),
    .fv3_valid   (fv_valid[3]),
    .fv3_ready   (fv_ready[3]),
    .fv3_kind    (fv_kind[3]),
    .fv3_last    (fv_last[3]),
    .fv3_row     (fv_row[3]),
    .fv3_bits    (fv_bits[3]),
    .fuse_valid  (fuse_valid),
    .fuse_ready  (fuse_ready),
    .fuse_last   (fuse_last),
    .fuse_data   (fuse_data),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run options
  string       test_name;
  string       case_name;
  int unsigned seed;
  real         clk_period_ns;
  real         reg_period_ns;
  real         reg_phase_ns;
  bit          opt_gaps;
  bit          opt_messy;
  bit          opt_poll;
  bit          opt_lag_commits;
  int          lag_commits;
  int          random_last_odds;
  int          error_count;
  int          error_limit;

  // Random numbers
  logic [31:0] core_state;
  logic [31:0] reg_state;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] core_random();
    core_state = xorshift(core_state);
    return core_state;
  endfunction

  function automatic logic [31:0] reg_random();
    reg_state = xorshift(reg_state);
    return reg_state;
  endfunction

  function automatic int core_below(input int limit);
    return int'(core_random() % limit);
  endfunction

  function automatic int reg_below(input int limit);
    return int'(reg_random() % limit);
  endfunction

  // Failure report
  function automatic void fail(input string message);
    $display("MISMATCH at %0.1f ns: %s", $realtime, message);
    error_count++;
    if (error_count >= error_limit) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // CRC-16 of HDLC, bytes taken least significant bit first
  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc;
    for (int i = 0; i < 8; i++) begin
      if (value[0] ^ data[i])
        value = (value >> 1) ^ 16'h8408;
      else
        value = value >> 1;
    end
    return value;
  endfunction

  function automatic logic [15:0] crc_word(input logic [15:0] crc, input logic [31:0] word);
    logic [15:0] value;
    value = crc;
    for (int i = 0; i < 4; i++)
      value = crc_byte(value, word[8*i +: 8]);
    return value;
  endfunction

  task automatic crc_self_test();
    logic [15:0] crc;
    string text;
    text = "123456789";
    crc = 16'hFFFF;
    for (int i = 0; i < text.len(); i++)
      crc = crc_byte(crc, text[i]);
    crc = ~crc;
    if (crc !== 16'h906E)
      fail($sformatf("CRC self-test: expected 906E for \"123456789\", seen %h", crc));
  endtask

  // Case data
  logic [143:0] vectors0 [MAX_VECTORS];
  logic [143:0] vectors1 [MAX_VECTORS];
  logic [143:0] vectors2 [MAX_VECTORS];
  logic [143:0] vectors3 [MAX_VECTORS];
  logic [63:0]  expect0 [MAX_ENTRIES];
  logic [63:0]  expect1 [MAX_ENTRIES];
  logic [63:0]  expect2 [MAX_ENTRIES];
  logic [63:0]  expect3 [MAX_ENTRIES];
  logic [127:0] settings [MAX_SECTORS];
  logic [31:0]  meta [16];

  int  sector_count;
  int  settings_count;
  int  commit_limit;
  int  stream_length [QUADS];
  int  sector_first [QUADS][MAX_SECTORS];
  int  sector_last [QUADS][MAX_SECTORS];
  int  expected_sections [QUADS];
  int  section_start [QUADS][MAX_SECTORS];
  bit  commit_needed [MAX_SECTORS];

  function automatic logic [143:0] vector_at(input int q, input int index);
    case (q)
      0: return vectors0[index];
      1: return vectors1[index];
      2: return vectors2[index];
      default: return vectors3[index];
    endcase
  endfunction

  function automatic logic [63:0] expect_at(input int q, input int index);
    case (q)
      0: return expect0[index];
      1: return expect1[index];
      2: return expect2[index];
      default: return expect3[index];
    endcase
  endfunction

  function automatic logic [63:0] expected_header(input int q, input int section);
    return expect_at(q, section_start[q][section]);
  endfunction

  function automatic int trials_of(input int sector);
    logic [3:0] field;
    if (sector < settings_count)
      field = settings[sector][99:96];
    else
      field = settings[settings_count - 1][99:96];
    return (field == 4'd0) ? 16 : int'(field);
  endfunction

  function automatic string describe_header(input logic [63:0] header);
    return $sformatf("{q%0d sector %0d verdict %0d lines %0d rows %0d cols %0d ecc %0d fails %0d}",
                     header[59:58], header[57:42], header[41:39], header[38:34],
                     header[33:30], header[29:26], header[25:16], header[15:0]);
  endfunction

  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing", path));
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string folder;
    logic [143:0] vector;
    logic [63:0] header;
    int index;
    int sector;
    int trials_done;

    folder = {"tests/cases/", case_name, "/"};
    if (!file_present({folder, "meta.hex"}) || !file_present({folder, "settings.hex"}))
      return;
    for (int q = 0; q < QUADS; q++)
      if (!file_present({folder, $sformatf("vectors_q%0d.hex", q)})
          || !file_present({folder, $sformatf("expect_q%0d.hex", q)}))
        return;

    // Sentinels first, so that a short file is noticed
    for (int i = 0; i < MAX_VECTORS; i++) begin
      vectors0[i] = SENTINEL_VECTOR;
      vectors1[i] = SENTINEL_VECTOR;
      vectors2[i] = SENTINEL_VECTOR;
      vectors3[i] = SENTINEL_VECTOR;
    end
    for (int i = 0; i < MAX_ENTRIES; i++) begin
      expect0[i] = '0;
      expect1[i] = '0;
      expect2[i] = '0;
      expect3[i] = '0;
    end
    for (int i = 0; i < MAX_SECTORS; i++)
      settings[i] = SENTINEL_SETTINGS;
    for (int i = 0; i < 16; i++)
      meta[i] = '1;

    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "settings.hex"}, settings);
    $readmemh({folder, "vectors_q0.hex"}, vectors0);
    $readmemh({folder, "vectors_q1.hex"}, vectors1);
    $readmemh({folder, "vectors_q2.hex"}, vectors2);
    $readmemh({folder, "vectors_q3.hex"}, vectors3);
    $readmemh({folder, "expect_q0.hex"}, expect0);
    $readmemh({folder, "expect_q1.hex"}, expect1);
    $readmemh({folder, "expect_q2.hex"}, expect2);
    $readmemh({folder, "expect_q3.hex"}, expect3);

    sector_count = int'(meta[0]);
    if (meta[0] === '1 || sector_count < 1 || sector_count >= MAX_SECTORS) begin
      fail($sformatf("case %s: meta.hex gives %h sectors", case_name, meta[0]));
      return;
    end

    settings_count = 0;
    while (settings_count < MAX_SECTORS && settings[settings_count] !== SENTINEL_SETTINGS)
      settings_count++;
    if (settings_count < sector_count) begin
      fail($sformatf("case %s: settings.hex has %0d lines for %0d sectors",
                     case_name, settings_count, sector_count));
      return;
    end
    if (settings[0] !== {TRIALS_RESET, THRESH_RESET, POLICY_RESET, SPARES_RESET}) begin
      fail($sformatf("case %s: sector 0 settings %h are not the reset values", case_name, settings[0]));
      return;
    end

    // Split each stream into sectors by its trials
    for (int q = 0; q < QUADS; q++) begin
      index = 0;
      sector = 0;
      trials_done = 0;
      sector_first[q][0] = 0;
      forever begin
        if (index >= MAX_VECTORS - 1) begin
          fail($sformatf("case %s: vectors_q%0d.hex has no end of stream", case_name, q));
          return;
        end
        vector = vector_at(q, index);
        if (vector[143:140] == 4'hF)
          break;
        if (vector[143:140] != 4'h0) begin
          fail($sformatf("case %s: vectors_q%0d.hex line %0d has opcode %h", case_name, q, index,
                         vector[143:140]));
          return;
        end
        if (vector[136]) begin
          trials_done++;
          if (trials_done == trials_of(sector)) begin
            sector_last[q][sector] = index;
            sector++;
            trials_done = 0;
            if (sector >= MAX_SECTORS - 1) begin
              fail($sformatf("case %s: too many sectors in vectors_q%0d.hex", case_name, q));
              return;
            end
            sector_first[q][sector] = index + 1;
          end
        end
        index++;
      end
      stream_length[q] = index;
      sector_last[q][sector] = -1;
      if (sector != sector_count) begin
        fail($sformatf("case %s: vectors_q%0d.hex closes %0d sectors, meta.hex says %0d",
                       case_name, q, sector, sector_count));
        return;
      end
    end

    // Sections of each quadrant
    for (int q = 0; q < QUADS; q++) begin
      index = 0;
      expected_sections[q] = 0;
      forever begin
        if (index >= MAX_ENTRIES - 32) begin
          fail($sformatf("case %s: expect_q%0d.hex has no end marker", case_name, q));
          return;
        end
        header = expect_at(q, index);
        if (header === END_OF_SECTIONS)
          break;
        if (header[63:60] != 4'h1 || header[59:58] != 2'(q)) begin
          fail($sformatf("case %s: expect_q%0d.hex line %0d is no section header of q%0d: %h",
                         case_name, q, index, q, header));
          return;
        end
        section_start[q][expected_sections[q]] = index;
        expected_sections[q]++;
        index += 1 + int'(header[33:30]) + int'(header[29:26]);
      end
      if (expected_sections[q] != sector_count) begin
        fail($sformatf("case %s: expect_q%0d.hex has %0d sections for %0d sectors",
                       case_name, q, expected_sections[q], sector_count));
        return;
      end
    end

    // A partial last sector may follow, and it needs its settings too
    commit_limit = sector_count;
    for (int q = 0; q < QUADS; q++)
      if (stream_length[q] > sector_first[q][sector_count] && settings_count > sector_count)
        commit_limit = sector_count + 1;
    for (int s = 0; s < MAX_SECTORS; s++)
      commit_needed[s] = (s >= 1 && s < commit_limit) ? (settings[s] !== settings[s - 1]) : 1'b0;

    $display("case %s: %0d sectors, vectors %0d %0d %0d %0d", case_name, sector_count,
             stream_length[0], stream_length[1], stream_length[2], stream_length[3]);
  endtask

  // Core-side state. Inputs are driven and outputs sampled at the falling edge of clk, so the
  // bench never races the design's rising edge.
  int unsigned cycle;
  int          last_progress;
  int          reset_left;
  int          reset_request;
  int          reset_low_cycles;
  int          release_cycles;
  bit          reset_acted;
  int          pass_number;

  int          traffic_mode;
  int          position [QUADS];
  int          sector_index [QUADS];
  int          opened [QUADS];
  bit          accumulating [QUADS];
  bit          took_last [QUADS];
  int          last_vector_cycle [QUADS];
  bit          closing [QUADS];
  int          close_cycle [QUADS];
  bit          ready_risen [QUADS];
  int          taken_count [QUADS];
  int          first_take [QUADS][MAX_SECTORS];
  int          last_take [QUADS][MAX_SECTORS];
  bit          held [QUADS][MAX_SECTORS];
  bit          commit_done [MAX_SECTORS];

  // Fuse link state
  int          fuse_mode;
  int          fuse_hold_left;
  bit          fuse_hold_value;
  int          fuse_stall_words;
  bit          fuse_stalled;
  bit          fuse_prev_valid;
  bit          fuse_prev_ready;
  bit          fuse_prev_last;
  logic [31:0] fuse_prev_data;
  bit          fuse_prev_live;

  // Record parser
  bit          have_low;
  logic [31:0] low_word;
  logic [15:0] record_crc;
  int          record_number;
  int          record_words;
  int          sections_in_record;
  logic [3:0]  record_quads;
  logic [15:0] record_sector;
  int          record_order [QUADS];
  int          entries_left;
  int          entry_index;
  int          current_quad;
  logic [63:0] current_header;
  int          last_spare_row;
  int          last_spare_col;
  int          rows_seen;
  int          cols_seen;
  int          sections_seen [QUADS];
  bit [QUADS-1:0] verdict_read_due;
  int          records_closed;

  // Sections predicted for random traffic
  localparam int PREDICTED = 64;
  logic [127:0] random_rows [QUADS][256];
  int           random_kind [QUADS];
  int           random_column [QUADS];
  int           random_fails [QUADS];
  int           column_fails [QUADS];
  logic [63:0]  predicted_header [QUADS][PREDICTED];
  logic [255:0] predicted_rows [QUADS][PREDICTED];
  int           predicted_column [QUADS][PREDICTED];
  int           predicted_head [QUADS];
  int           predicted_tail [QUADS];
  int           random_sector [QUADS];
  int           row_cursor;

  // Register-side state shared with the core side
  int          awaiting_clear;
  int          clear_retries;
  bit          alloc_busy_seen;
  logic [31:0] status_seen;
  int          search_ratio_worst;
  int          search_reads;

  // Overlap window
  int          overlap_run;
  realtime     overlap_run_start;
  int          overlap_best;
  realtime     overlap_best_start;
  realtime     overlap_best_end;

  function automatic void restart_pass();
    pass_number++;
    for (int q = 0; q < QUADS; q++) begin
      position[q] = 0;
      sector_index[q] = 0;
      opened[q] = -1;
      accumulating[q] = 1'b0;
      took_last[q] = 1'b0;
      last_vector_cycle[q] = 0;
      closing[q] = 1'b0;
      ready_risen[q] = 1'b0;
      taken_count[q] = 0;
      sections_seen[q] = 0;
      predicted_head[q] = 0;
      predicted_tail[q] = 0;
      random_sector[q] = 0;
      random_kind[q] = 0;
      random_column[q] = 0;
      random_fails[q] = 0;
      column_fails[q] = 0;
      for (int row = 0; row < 256; row++)
        random_rows[q][row] = '0;
      verdict_read_due[q] = 1'b0;
      for (int s = 0; s < MAX_SECTORS; s++) begin
        first_take[q][s] = -1;
        last_take[q][s] = -1;
        held[q][s] = 1'b0;
      end
    end
    for (int s = 0; s < MAX_SECTORS; s++)
      commit_done[s] = 1'b0;
    awaiting_clear = 0;
    clear_retries = 0;
    have_low = 1'b0;
    record_crc = 16'hFFFF;
    record_number = 0;
    record_words = 0;
    sections_in_record = 0;
    record_quads = '0;
    entries_left = 0;
    records_closed = 0;
    fuse_stalled = 1'b0;
    fuse_prev_live = 1'b0;
    alloc_busy_seen = 1'b0;
    status_seen = '0;
  endfunction

  // When sector s - 1 repeats the settings of s - 2, the commit for s is taken while one quadrant
  // leads on s - 1 and the others wait at the end of s - 2. The quadrants behind then open s - 1
  // after the commit, and must keep the set they had.
  function automatic bit lead_commit(input int sector);
    return sector >= 2 && sector < MAX_SECTORS && commit_needed[sector]
           && settings[sector - 1] === settings[sector - 2];
  endfunction

  function automatic int lead_quadrant(input int sector);
    return (sector / 2) % QUADS;
  endfunction

  function automatic bit vector_held(input int q);
    int k;
    k = sector_index[q];
    if (position[q] != sector_last[q][k])
      return 1'b0;
    if (k + 1 < MAX_SECTORS && commit_needed[k + 1] && !commit_done[k + 1])
      return 1'b1;
    return lead_commit(k + 2) && !commit_done[k + 2] && q != lead_quadrant(k + 2);
  endfunction

  // Fail-vector ports
  function automatic void drive_vector(input int q, input logic [143:0] vector, input bit valid);
    fv_valid[q] = valid;
    fv_kind[q] = vector[137];
    fv_last[q] = vector[136];
    fv_row[q] = vector[135:128];
    fv_bits[q] = vector[127:0];
  endfunction

  function automatic logic [143:0] random_vector();
    logic [143:0] vector;
    vector = '0;
    vector[127:0] = {core_random(), core_random(), core_random(), core_random()};
    vector[135:128] = 8'(core_random());
    vector[136] = core_below(random_last_odds) == 0;
    vector[137] = core_below(4) == 0;
    return vector;
  endfunction

  // Random traffic runs on the reset settings, one trial a sector, so every failing cell is a fail.
  // In a dense sector every word holds far more fails than two spare columns and ECC can take, so
  // every row that saw a vector is must-repair, and more than the four spare rows is ROWS_OVER.
  // In a sparse sector every fail is eligible and alone in its word, so ECC takes them all. A column
  // sector adds 40 or more such fails in one column, which makes that column must-repair.
  function automatic void predict_section(input int q);
    logic [63:0] header;
    logic [255:0] rows;
    int fails;
    int hit;
    fails = 0;
    hit = 0;
    rows = '0;
    for (int row = 0; row < 256; row++) begin
      fails += $countones(random_rows[q][row]);
      if (random_rows[q][row] != '0) begin
        rows[row] = 1'b1;
        hit++;
      end
      random_rows[q][row] = '0;
    end
    header = '0;
    header[63:60] = 4'h1;
    header[59:58] = 2'(q);
    header[57:42] = 16'(random_sector[q]);
    header[15:0] = 16'(fails);
    if (random_kind[q] == 1) begin
      header[25:16] = 10'(fails);
      rows = '0;
    end else if (random_kind[q] == 2) begin
      header[29:26] = 4'd1;
      header[25:16] = 10'(fails - column_fails[q]);
      rows = '0;
    end else if (hit > int'(SPARES_RESET[3:0])) begin
      header[41:39] = 3'd1;
    end else begin
      header[33:30] = 4'(hit);
    end
    if (predicted_tail[q] - predicted_head[q] >= PREDICTED)
      fail($sformatf("q%0d: more than %0d random sectors waiting for their sections", q, PREDICTED));
    predicted_header[q][predicted_tail[q] % PREDICTED] = header;
    predicted_rows[q][predicted_tail[q] % PREDICTED] = header[41:39] == 3'd0 ? rows : '0;
    predicted_tail[q]++;
    random_sector[q]++;
    predicted_column[q][(predicted_tail[q] - 1) % PREDICTED] = random_kind[q] == 2 ? random_column[q] : -1;
    random_fails[q] = 0;
    column_fails[q] = 0;
    random_kind[q] = core_below(3);
    random_column[q] = core_below(128);
  endfunction

  // A sparse sector puts at most one fail in a word and fewer than the ECC budget in all, so it
  // is REPAIRED by ECC alone. A dense sector is half fails.
  function automatic logic [143:0] random_offer(input int q);
    logic [143:0] vector;
    int row;
    int added;
    vector = random_vector();
    if (random_kind[q] != 0) begin
      row = int'(vector[135:128]);
      vector[127:0] = '0;
      added = 0;
      for (int word = 0; word < 2; word++)
        if (random_rows[q][row][64*word +: 64] == '0) begin
          if (random_kind[q] == 2 && random_column[q] / 64 == word)
            vector[random_column[q]] = 1'b1;
          else if (random_fails[q] - column_fails[q] + added < 30 && core_below(2) == 0) begin
            vector[64*word + core_below(64)] = 1'b1;
            added++;
          end
        end
      // The column needs enough fails to be must-repair before the sector may end
      if (random_kind[q] == 2 && column_fails[q] < 40)
        vector[136] = 1'b0;
    end
    return vector;
  endfunction

  function automatic void take_vector(input int q, input logic [143:0] vector);
    int k;
    took_last[q] = 1'b1;
    last_vector_cycle[q] = cycle;
    taken_count[q]++;
    last_progress = cycle;
    if (traffic_mode == TRAFFIC_CASE) begin
      k = sector_index[q];
      if (position[q] == sector_first[q][k]) begin
        first_take[q][k] = cycle;
        accumulating[q] = 1'b1;
      end
      if (position[q] == sector_last[q][k]) begin
        last_take[q][k] = cycle;
        accumulating[q] = 1'b0;
        closing[q] = 1'b1;
        close_cycle[q] = cycle;
        sector_index[q] = k + 1;
      end
      position[q]++;
    end else begin
      random_rows[q][vector[135:128]] = random_rows[q][vector[135:128]] | vector[127:0];
      random_fails[q] += $countones(vector[127:0]);
      if (random_kind[q] == 2)
        column_fails[q] += int'(vector[random_column[q]]);
      accumulating[q] = 1'b1;
      if (vector[136]) begin
        accumulating[q] = 1'b0;
        closing[q] = 1'b1;
        close_cycle[q] = cycle;
        sector_index[q]++;
        predict_section(q);
      end
    end
  endfunction

  function automatic void quadrant_step(input int q);
    logic [143:0] vector;
    bit ready_now;
    bit have;

    ready_now = fv_ready[q];
    fv_valid[q] = 1'b0;
    if (!rst_n)
      return;

    // Ready rules
    if (reset_acted) begin
      if ($isunknown(ready_now))
        fail($sformatf("fv%0d_ready is unknown", q));
      if (took_last[q] && ready_now)
        fail($sformatf("fv%0d_ready is high in the cycle after a vector was taken", q));
      if (release_cycles < CLEAR_CYCLES && ready_now)
        fail($sformatf("fv%0d_ready rose %0d cycles after rst_n, before the macro clear can finish",
                       q, release_cycles));
      if (release_cycles > READY_LIMIT && !ready_risen[q])
        fail($sformatf("fv%0d_ready still low %0d cycles after rst_n (limit %0d)",
                       q, release_cycles, READY_LIMIT));
      if (closing[q] && ready_now) begin
        if (int'(cycle) - close_cycle[q] < CLOSE_CYCLES)
          fail($sformatf("fv%0d_ready rose %0d cycles after the last vector of a sector, the sweeps take %0d",
                         q, int'(cycle) - close_cycle[q], CLOSE_CYCLES));
        closing[q] = 1'b0;
      end
      if (ready_now)
        ready_risen[q] = 1'b1;
    end
    took_last[q] = 1'b0;
    if (ready_now && opened[q] < sector_index[q])
      opened[q] = sector_index[q];

    // Offer
    have = 1'b0;
    vector = '0;
    if (traffic_mode == TRAFFIC_CASE && position[q] < stream_length[q]) begin
      if (vector_held(q)) begin
        if (ready_now)
          held[q][sector_index[q]] = 1'b1;
      end else begin
        vector = vector_at(q, position[q]);
        have = 1'b1;
      end
    end else if (traffic_mode == TRAFFIC_RANDOM) begin
      vector = random_offer(q);
      have = 1'b1;
    end

    if (ready_now) begin
      if (have && !(opt_gaps && core_below(4) == 0))
        drive_vector(q, vector, 1'b1);
      else if (opt_messy)
        drive_vector(q, random_vector(), 1'b0);
    end else if (opt_messy && core_below(2) == 0) begin
      drive_vector(q, random_vector(), core_below(2) == 0);
    end else if (have) begin
      drive_vector(q, vector, 1'b1);
    end

    if (fv_valid[q] && ready_now)
      take_vector(q, vector);
  endfunction

  // Record parser
  function automatic void section_done();
    int q;
    q = current_quad;
    sections_seen[q]++;
    if (traffic_mode == TRAFFIC_RANDOM)
      predicted_head[q]++;
    if (traffic_mode == TRAFFIC_CASE)
      verdict_read_due[q] = 1'b1;
    record_order[sections_in_record] = q;
    sections_in_record++;
  endfunction

  function automatic void check_entry(input logic [63:0] entry);
    logic [63:0] header;
    logic [63:0] expected;
    int q;
    int section;

    if (entries_left == 0) begin
      header = entry;
      q = int'(header[59:58]);
      if (header[63:60] != 4'h1)
        fail($sformatf("record %0d entry %0d: expected a section header, seen %h",
                       record_number, record_words / 2, entry));
      if (record_quads[q])
        fail($sformatf("record %0d: quadrant %0d has a second section %s", record_number, q,
                       describe_header(header)));
      if (int'(header[57:42]) != record_number)
        fail($sformatf("record %0d: section %s is of another sector", record_number,
                       describe_header(header)));
      if (header[41:39] > 3'd4)
        fail($sformatf("record %0d: unknown verdict in %s", record_number, describe_header(header)));
      if (header[41:39] != 3'd0 && header[33:16] != '0)
        fail($sformatf("record %0d: %s lists spares or ECC words without REPAIRED", record_number,
                       describe_header(header)));
      if ((header[41:39] == 3'd1 || header[41:39] == 3'd2) && header[38:34] != '0)
        fail($sformatf("record %0d: %s gives table lines with ROWS_OVER or COLS_OVER", record_number,
                       describe_header(header)));
      record_quads[q] = 1'b1;
      record_sector = header[57:42];
      current_quad = q;
      current_header = header;
      entry_index = 1;
      entries_left = int'(header[33:30]) + int'(header[29:26]);
      rows_seen = 0;
      cols_seen = 0;
      last_spare_row = -1;
      last_spare_col = -1;
      if (traffic_mode == TRAFFIC_RANDOM) begin
        if (predicted_head[q] == predicted_tail[q])
          fail($sformatf("record %0d: section %s of a sector that q%0d has not closed", record_number,
                         describe_header(header), q));
        expected = predicted_header[q][predicted_head[q] % PREDICTED];
        if (header !== expected)
          fail($sformatf("record %0d random sector of q%0d: expected header %h %s, seen %h %s",
                         record_number, q, expected, describe_header(expected), header,
                         describe_header(header)));
        row_cursor = 0;
      end
      if (traffic_mode == TRAFFIC_CASE) begin
        section = sections_seen[q];
        if (section >= expected_sections[q])
          fail($sformatf("record %0d: unexpected section %s after all %0d of q%0d", record_number,
                         describe_header(header), expected_sections[q], q));
        expected = expected_header(q, section);
        if (header !== expected)
          fail($sformatf("record %0d section of q%0d sector %0d: expected header %h %s, seen %h %s",
                         record_number, q, section, expected, describe_header(expected), header,
                         describe_header(header)));
      end
      if (entries_left == 0)
        section_done();
    end else begin
      q = current_quad;
      if (rows_seen < int'(current_header[33:30])) begin
        if (entry[63:60] != 4'h2 || entry[59:58] != 2'(q) || entry[56:8] != '0
            || int'(entry[7:0]) <= last_spare_row)
          fail($sformatf("record %0d q%0d: spare row entry %0d malformed or out of order: %h",
                         record_number, q, rows_seen, entry));
        last_spare_row = int'(entry[7:0]);
        rows_seen++;
      end else begin
        if (entry[63:60] != 4'h3 || entry[59:58] != 2'(q) || entry[56:7] != '0
            || int'(entry[6:0]) <= last_spare_col)
          fail($sformatf("record %0d q%0d: spare column entry %0d malformed or out of order: %h",
                         record_number, q, cols_seen, entry));
        last_spare_col = int'(entry[6:0]);
        cols_seen++;
      end
      if (traffic_mode == TRAFFIC_RANDOM) begin
        while (row_cursor < 256 && !predicted_rows[q][predicted_head[q] % PREDICTED][row_cursor])
          row_cursor++;
        if (row_cursor < 256)
          expected = {4'h2, 2'(q), 1'b1, 49'b0, 8'(row_cursor)};
        else
          expected = {4'h3, 2'(q), 1'b1, 50'b0, 7'(predicted_column[q][predicted_head[q] % PREDICTED])};
        if (entry !== expected)
          fail($sformatf("record %0d random sector of q%0d entry %0d: expected %h, seen %h", record_number, q,
                         entry_index, expected, entry));
        row_cursor++;
      end
      if (traffic_mode == TRAFFIC_CASE) begin
        section = sections_seen[q];
        expected = expect_at(q, section_start[q][section] + entry_index);
        if (entry !== expected)
          fail($sformatf("record %0d q%0d sector %0d entry %0d: expected %h, seen %h", record_number,
                         q, section, entry_index, expected, entry));
      end
      entry_index++;
      entries_left--;
      if (entries_left == 0)
        section_done();
    end
  endfunction

  function automatic void check_order();
    int expected_order [QUADS];
    int done_cycle [QUADS];
    int swap;
    string seen_text;
    string expected_text;
    for (int q = 0; q < QUADS; q++) begin
      expected_order[q] = q;
      done_cycle[q] = last_take[q][0];
    end
    // Equal pipelines behind every quadrant, so receivers fill in the order the sectors closed
    for (int i = 0; i < QUADS; i++)
      for (int j = 0; j < QUADS - 1 - i; j++)
        if (done_cycle[expected_order[j]] > done_cycle[expected_order[j + 1]]) begin
          swap = expected_order[j];
          expected_order[j] = expected_order[j + 1];
          expected_order[j + 1] = swap;
        end
    seen_text = $sformatf("%0d %0d %0d %0d", record_order[0], record_order[1], record_order[2],
                          record_order[3]);
    expected_text = $sformatf("%0d %0d %0d %0d", expected_order[0], expected_order[1],
                              expected_order[2], expected_order[3]);
    if (seen_text != expected_text)
      fail($sformatf("record 0: expected the quadrants in the order %s (sector 0 ended at %0d %0d %0d %0d), seen %s",
                     expected_text, done_cycle[0], done_cycle[1], done_cycle[2], done_cycle[3],
                     seen_text));
  endfunction

  function automatic void fuse_word(input logic [31:0] data, input bit last);
    last_progress = cycle;
    if (!have_low && sections_in_record == QUADS) begin
      if (!last)
        fail($sformatf("record %0d: closing word %h without fuse_last", record_number, data));
      if (int'(data[31:16]) != record_number)
        fail($sformatf("record %0d: closing word gives record number %0d", record_number, data[31:16]));
      if (data[15:0] !== ~record_crc)
        fail($sformatf("record %0d: expected CRC %h, seen %h", record_number, ~record_crc, data[15:0]));
      if (traffic_mode == TRAFFIC_CASE && record_number == 0)
        check_order();
      $display("record %0d closed at %0.1f ns: sector %0d, quadrants %0d %0d %0d %0d, %0d words",
               record_number, $realtime, record_sector, record_order[0], record_order[1],
               record_order[2], record_order[3], record_words + 1);
      record_number++;
      records_closed++;
      record_words = 0;
      record_crc = 16'hFFFF;
      sections_in_record = 0;
      record_quads = '0;
      return;
    end
    if (last)
      fail($sformatf("record %0d: fuse_last on word %0d, which is not the closing word", record_number,
                     record_words));
    record_words++;
    record_crc = crc_word(record_crc, data);
    if (!have_low) begin
      low_word = data;
      have_low = 1'b1;
    end else begin
      have_low = 1'b0;
      check_entry({data, low_word});
    end
  endfunction

  function automatic void fuse_step();
    bit ready_now;
    case (fuse_mode)
      FUSE_RANDOM: begin
        if (fuse_hold_left > 0) begin
          fuse_hold_left--;
          ready_now = fuse_hold_value;
        end else begin
          if (core_below(400) == 0) begin
            fuse_hold_left = 100 + core_below(2500);
            fuse_hold_value = 1'b0;
          end else if (core_below(100) == 0) begin
            fuse_hold_left = 20 + core_below(300);
            fuse_hold_value = 1'b1;
          end
          ready_now = core_below(3) != 0;
        end
      end
      FUSE_STALL: begin
        ready_now = !(record_words >= fuse_stall_words);
        if (!ready_now)
          fuse_stalled = 1'b1;
      end
      default: ready_now = 1'b1;
    endcase
    fuse_ready = ready_now;

    if (rst_n && reset_acted) begin
      if ($isunknown(fuse_valid))
        fail("fuse_valid is unknown");
      if (fuse_prev_live && fuse_prev_valid && !fuse_prev_ready) begin
        if (!fuse_valid)
          fail($sformatf("fuse_valid dropped without a transfer, word %h was offered", fuse_prev_data));
        if (fuse_data !== fuse_prev_data || fuse_last !== fuse_prev_last)
          fail($sformatf("fuse word changed while fuse_ready was low: expected %h last %0d, seen %h last %0d",
                         fuse_prev_data, fuse_prev_last, fuse_data, fuse_last));
      end
      if (fuse_valid && ready_now)
        fuse_word(fuse_data, fuse_last);
      else if (fuse_valid)
        last_progress = cycle;
      fuse_prev_live = 1'b1;
    end else begin
      fuse_prev_live = 1'b0;
    end
    fuse_prev_valid = fuse_valid;
    fuse_prev_ready = ready_now;
    fuse_prev_last = fuse_last;
    fuse_prev_data = fuse_data;
  endfunction

  // Core reset sequencing
  function automatic void reset_step();
    if (reset_left > 0) begin
      reset_low_cycles++;
      if (reset_low_cycles >= RESET_CYCLES) begin
        for (int q = 0; q < QUADS; q++)
          if (fv_ready[q] !== 1'b0)
            fail($sformatf("fv%0d_ready is not low after %0d cycles of rst_n", q, reset_low_cycles));
        if (fuse_valid !== 1'b0)
          fail($sformatf("fuse_valid is not low after %0d cycles of rst_n", reset_low_cycles));
        reset_acted = 1'b1;
      end
      reset_left--;
      if (reset_left == 0) begin
        rst_n = 1'b1;
        release_cycles = 0;
        last_progress = cycle;
      end
    end else if (reset_request > 0) begin
      rst_n = 1'b0;
      reset_left = reset_request;
      reset_request = 0;
      reset_low_cycles = 0;
      restart_pass();
      $display("rst_n asserted at %0.1f ns for %0d cycles", $realtime, reset_left);
    end else begin
      release_cycles++;
    end
  endfunction

  function automatic void overlap_step();
    bit active;
    active = alloc_busy_seen && rst_n;
    for (int q = 0; q < QUADS; q++)
      active = active && accumulating[q];
    if (active) begin
      if (overlap_run == 0)
        overlap_run_start = $realtime;
      overlap_run++;
      if (overlap_run > overlap_best) begin
        overlap_best = overlap_run;
        overlap_best_start = overlap_run_start;
        overlap_best_end = $realtime;
      end
    end else begin
      overlap_run = 0;
    end
  endfunction

  always @(negedge clk) begin
    cycle++;
    reset_step();
    fuse_step();
    for (int q = 0; q < QUADS; q++)
      quadrant_step(q);
    overlap_step();
    if (int'(cycle) - last_progress > STALL_LIMIT)
      fail($sformatf("no vector taken and no record word for %0d cycles", STALL_LIMIT));
  end

  // Register port driver. Every access goes through this one process and the daemon below, because
  // each call of a timed task is inlined, and the model would grow with every call site.
  localparam int PORT_ACCESS = 0;
  localparam int PORT_CUT    = 1;

  bit          port_pending;
  int          port_kind;
  bit          port_write;
  logic [7:0]  port_address;
  logic [31:0] port_data;
  logic [31:0] port_result;
  bit          port_at_once;
  int          cut_kind;
  int          cut_offset;
  int          cut_delay;

  task automatic wait_ack_low();
    int waited;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_LIMIT)
        fail("reg_ack stays high with no request");
    end
  endtask

  task automatic raise_request();
    reg_write = port_write;
    reg_addr = port_address;
    reg_wdata = port_data;
    reg_req = 1'b1;
  endtask

  // Wait for reg_ack while reg_req is high, then drop reg_req and wait for the end
  task automatic finish_handshake();
    int waited;
    waited = 0;
    while (reg_req) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_LIMIT)
        fail($sformatf("no reg_ack %0d reg_clk cycles after a %s of index %h", ACK_LIMIT,
                       port_write ? "write" : "read", port_address));
      if (reg_ack === 1'b1) begin
        port_result = reg_rdata;
        if (port_write && port_result !== '0)
          fail($sformatf("reg_rdata is %h on a write of index %h, expected 0", port_result, port_address));
        reg_req = 1'b0;
      end
    end
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_ack === 1'b0)
        break;
      if (reg_rdata !== port_result)
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", port_result, reg_rdata));
      waited++;
      if (waited > ACK_LIMIT)
        fail("reg_ack stays high after reg_req fell");
    end
  endtask

  task automatic cut_transfer();
    if (!port_at_once)
      @(negedge reg_clk);
    wait_ack_low();
    raise_request();
    for (int i = 0; i < cut_offset; i++) begin
      @(negedge reg_clk);
      if (reg_req && reg_ack === 1'b1) begin
        port_result = reg_rdata;
        if (port_result !== '0)
          fail($sformatf("reg_rdata is %h on a write of index %h, expected 0", port_result, port_address));
        reg_req = 1'b0;
      end
    end
    if (cut_kind == RESET_CORE) begin
      // rst_n lands at a chosen clk edge inside this reg_clk cycle
      #(cut_delay * clk_period_ns);
      reset_request = RESET_CYCLES;
      finish_handshake();
    end else begin
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      if (cut_kind == RESET_BOTH)
        reset_request = RESET_CYCLES;
      @(negedge reg_clk);
      if (reg_ack !== 1'b0)
        fail("reg_ack is not low on the first reg_clk edge after reg_req fell with reg_rst_n");
      repeat (REG_RESET_CYCLES - 1) @(negedge reg_clk);
      if (reg_ack !== 1'b0)
        fail($sformatf("reg_ack is not low after %0d reg_clk cycles of reg_rst_n", REG_RESET_CYCLES));
      reg_rst_n = 1'b1;
    end
  endtask

  // Access cut by rst_n
  localparam int          PORT_SWEEP   = 2;
  localparam int          WATCH_CYCLES = 12;
  localparam logic [7:0]  REG_UNMAPPED = 8'h3F;
  localparam logic [31:0] STRAY_DATA   = 32'h0000_0F0F;

  logic [7:0]  stray_address;
  logic [31:0] sweep_before;
  logic [31:0] sweep_reset;
  realtime     request_time;
  realtime     reset_fall_time;
  bit          cut_sent;
  bit          acked_before_cut;

  // Access times in rising reg_clk edges, from the interface description
  localparam int      START_TO_ACK    = 3;
  localparam int      RESET_TO_ACK    = 3;
  localparam int      PORT_RESET_ACK  = 8;
  localparam realtime WINDOW_NS       = 3.0;

  int      reg_edges;
  int      start_edge;
  int      ack_edge;
  int      reset_rise_edge;
  realtime start_time;

  always @(posedge reg_clk)
    reg_edges++;

  int      reset_fall_edge;

  always @(negedge rst_n) begin
    reset_fall_time = $realtime;
    reset_fall_edge = reg_edges;
  end

  realtime reset_rise_time;

  always @(posedge rst_n) begin
    reset_rise_edge = reg_edges;
    reset_rise_time = $realtime;
  end

  function automatic string sweep_text();
    string access;
    if (port_write)
      access = $sformatf("write of index %h", port_address);
    else
      access = $sformatf("read of index %h", port_address);
    if (cut_sent && reset_fall_time >= request_time)
      return $sformatf("%s with rst_n falling %0.1f ns after reg_req", access, reset_fall_time - request_time);
    return $sformatf("%s with rst_n due at clk edge %0d after reg_req", access, cut_delay);
  endfunction

  // The master drops reg_req on the first reg_clk edge that shows reg_ack and at once puts another
  // write on the bus, so that a core acting on the request again sees values it was never given.
  // The watch ends WATCH_CYCLES reg_clk cycles after both the acknowledge and the reset are over.
  task automatic swept_transfer();
    int waited;
    int quiet;
    int acks;
    bit ack_seen;
    bit ack_now;

    @(negedge reg_clk);
    wait_ack_low();
    raise_request();
    request_time = $realtime;
    cut_sent = 1'b0;
    acked_before_cut = 1'b0;
    // The request is raised between edges, so the next rising edge starts the access
    start_edge = reg_edges + 1;
    fork
      begin
        @(posedge reg_clk);
        start_time = $realtime;
      end
    join_none
    // Count clk edges rather than wait a time, because reg_clk drifts against clk and a fixed delay
    // would now and then skip an edge. A step moves rst_n by one cycle against the edge that first
    // samples reg_req.
    fork
      begin
        repeat (cut_delay) @(posedge clk);
        reset_request = RESET_CYCLES;
        cut_sent = 1'b1;
      end
    join_none

    acks = 0;
    ack_seen = 1'b0;
    waited = 0;
    quiet = 0;
    while (quiet < WATCH_CYCLES) begin
      @(negedge reg_clk);
      waited++;
      if ($isunknown(reg_ack))
        fail($sformatf("reg_ack is unknown, %s", sweep_text()));
      ack_now = reg_ack === 1'b1;

      // Handshake rules
      if (ack_now && !ack_seen) begin
        acks++;
        ack_edge = reg_edges;
        if (!reg_req)
          fail($sformatf("reg_ack rose with reg_req low (acknowledge %0d of the request, %0d reg_clk cycles after it), %s",
                         acks, waited, sweep_text()));
      end
      if (ack_now && ack_seen && reg_rdata !== port_result)
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high, %s", port_result, reg_rdata,
                       sweep_text()));

      // Acknowledge, then a different access on the bus
      if (ack_now && reg_req) begin
        port_result = reg_rdata;
        acked_before_cut = !cut_sent;
        if (port_write) begin
          if (port_result !== '0)
            fail($sformatf("reg_rdata is %h at reg_ack, expected 0, %s", port_result, sweep_text()));
        end else if (acked_before_cut) begin
          if (port_result !== sweep_before)
            fail($sformatf("reg_rdata is %h at reg_ack before rst_n, expected %h, %s", port_result,
                           sweep_before, sweep_text()));
        end else if (port_result !== sweep_before && port_result !== sweep_reset) begin
          fail($sformatf("reg_rdata is %h at reg_ack, expected %h or the reset value %h, %s", port_result,
                         sweep_before, sweep_reset, sweep_text()));
        end
        reg_req = 1'b0;
        reg_write = 1'b1;
        reg_addr = stray_address;
        reg_wdata = STRAY_DATA;
      end
      ack_seen = ack_now;

      if (acks == 0 && waited > ACK_LIMIT)
        fail($sformatf("no reg_ack %0d reg_clk cycles after the request, %s", ACK_LIMIT, sweep_text()));
      if (waited > 2 * ACK_LIMIT)
        fail($sformatf("reg_ack still high %0d reg_clk cycles after the request, %s", waited, sweep_text()));
      if (acks > 0 && !ack_now && cut_sent && reset_request == 0 && reset_left == 0)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic port_driver_loop();
    forever begin
      wait (port_pending);
      if (port_kind == PORT_CUT) begin
        cut_transfer();
      end else if (port_kind == PORT_SWEEP) begin
        swept_transfer();
      end else begin
        if (!port_at_once)
          @(negedge reg_clk);
        wait_ack_low();
        raise_request();
        finish_handshake();
      end
      port_pending = 1'b0;
    end
  endtask

  task automatic port_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] value, input bit at_once);
    port_kind = PORT_ACCESS;
    port_write = write;
    port_address = address;
    port_data = data;
    port_at_once = at_once;
    port_pending = 1'b1;
    wait (!port_pending);
    value = port_result;
  endtask

  // Shadow registers as the bench last wrote them
  logic [31:0] shadow [1:4];

  function automatic void shadow_reset();
    shadow[1] = TRIALS_RESET;
    shadow[2] = THRESH_RESET;
    shadow[3] = POLICY_RESET;
    shadow[4] = SPARES_RESET;
  endfunction

  function automatic logic [31:0] shadow_mask(input int index);
    case (index)
      1: return TRIALS_MASK;
      2: return THRESH_MASK;
      3: return POLICY_MASK;
      default: return SPARES_MASK;
    endcase
  endfunction

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    port_access(1'b0, address, '0, value, 1'b0);
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    port_access(1'b1, address, value, unused, 1'b0);
    if (address >= REG_TRIALS && address <= REG_SPARES)
      shadow[address] = value & shadow_mask(int'(address));
  endtask

  // Verdict and search registers
  function automatic logic [31:0] verdict_expected(input logic [63:0] header);
    return {header[57:42], header[29:26], header[33:30], header[38:34], header[41:39]};
  endfunction

  function automatic logic [31:0] search_expected(input logic [63:0] header);
    logic [31:0] cycles;
    cycles = (header[41:39] == 3'd0 || header[41:39] == 3'd4) ? 32'(header[38:34]) * 256 : 0;
    return {1'b1, 5'b0, header[25:16], cycles[15:0]};
  endfunction

  task automatic read_results(input int q, input bit exact);
    logic [31:0] verdict;
    logic [31:0] search;
    logic [63:0] candidate;
    int first;
    int count;
    bit verdict_ok;
    bit search_ok;
    int pass_at_start;
    string listing;

    pass_at_start = pass_number;
    first = sections_seen[q] - 1;
    reg_read(REG_VERDICT + 8'(q), verdict);
    reg_read(REG_SEARCH + 8'(q), search);
    if (pass_number != pass_at_start || traffic_mode != TRAFFIC_CASE || first < 0)
      return;

    // The next allocations of q may be done before their sections are sent
    count = exact ? 1 : LOOKAHEAD + 1;
    verdict_ok = 1'b0;
    search_ok = 1'b0;
    listing = "";
    for (int k = first; k < first + count && k < expected_sections[q]; k++) begin
      candidate = expected_header(q, k);
      listing = {listing, " ", describe_header(candidate)};
      if (verdict === verdict_expected(candidate))
        verdict_ok = 1'b1;
      if (search === search_expected(candidate)) begin
        search_ok = 1'b1;
        if (candidate[38:34] != 0 && search[15:0] != 0) begin
          search_reads++;
          if (int'(search[15:0]) / int'(candidate[38:34]) > search_ratio_worst)
            search_ratio_worst = int'(search[15:0]) / int'(candidate[38:34]);
        end
      end
    end
    if (!verdict_ok)
      fail($sformatf("VERDICT_Q%0d: seen %h, expected %h for%s", q, verdict,
                     verdict_expected(expected_header(q, first)), listing));
    if (!search_ok)
      fail($sformatf("SEARCH_Q%0d: seen %h, expected %h for%s", q, search,
                     search_expected(expected_header(q, first)), listing));
  endtask

  // Commits
  task automatic do_commit(input int sector);
    logic [31:0] value;
    reg_write_word(REG_TRIALS, settings[sector][127:96]);
    reg_write_word(REG_THRESH, settings[sector][95:64]);
    reg_write_word(REG_POLICY, settings[sector][63:32]);
    reg_write_word(REG_SPARES, settings[sector][31:0]);
    reg_write_word(REG_COMMIT, 32'h1);
    reg_read(REG_COMMIT, value);
    if (value !== {16'(sector), 16'h1})
      fail($sformatf("COMMIT after the commit for sector %0d: expected %h, seen %h", sector,
                     {16'(sector), 16'h1}, value));
    commit_done[sector] = 1'b1;
    awaiting_clear = sector;
    clear_retries = 0;
    $display("commit for sector %0d with quadrants on sectors %0d %0d %0d %0d at %0.1f ns", sector,
             opened[0], opened[1], opened[2], opened[3], $realtime);
  endtask

  function automatic bit all_opened(input int sector);
    for (int q = 0; q < QUADS; q++)
      if (opened[q] < sector)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int highest_opened();
    int highest;
    highest = opened[0];
    for (int q = 1; q < QUADS; q++)
      if (opened[q] > highest)
        highest = opened[q];
    return highest;
  endfunction

  // With equal settings in every sector a commit may come at any time, so one is placed while the
  // quadrants are on different sectors. The apply-from sector is then one more than the highest.
  function automatic bit lag_commit_due();
    if (!opt_lag_commits || traffic_mode != TRAFFIC_CASE || awaiting_clear != 0 || lag_commits >= 4)
      return 1'b0;
    if (highest_opened() > sector_count - 1 || all_opened(highest_opened()))
      return 1'b0;
    // A quadrant that has closed the highest open sector could open the next one meanwhile
    for (int q = 0; q < QUADS; q++)
      if (sector_index[q] > highest_opened())
        return 1'b0;
    for (int s = highest_opened(); s < sector_count; s++)
      if (settings[s] !== settings[highest_opened()])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic lag_commit();
    logic [31:0] value;
    int lowest;
    int highest;
    lowest = highest_opened() + 1;
    reg_write_word(REG_TRIALS, settings[lowest][127:96]);
    reg_write_word(REG_THRESH, settings[lowest][95:64]);
    reg_write_word(REG_POLICY, settings[lowest][63:32]);
    reg_write_word(REG_SPARES, settings[lowest][31:0]);
    lowest = highest_opened() + 1;
    reg_write_word(REG_COMMIT, 32'h1);
    reg_read(REG_COMMIT, value);
    highest = highest_opened() + 1;
    if (int'(value[31:16]) < lowest || int'(value[31:16]) > highest || value[15:0] !== 16'h1)
      fail($sformatf("COMMIT with quadrants on sectors %0d %0d %0d %0d: expected pending from sector %0d to %0d, seen %h",
                     opened[0], opened[1], opened[2], opened[3], lowest, highest, value));
    awaiting_clear = int'(value[31:16]);
    clear_retries = 0;
    lag_commits++;
    $display("commit with quadrants on sectors %0d %0d %0d %0d at %0.1f ns applies from %0d", opened[0],
             opened[1], opened[2], opened[3], $realtime, value[31:16]);
  endtask

  function automatic int commit_due();
    if (traffic_mode != TRAFFIC_CASE || awaiting_clear != 0)
      return 0;
    for (int s = 1; s < commit_limit; s++)
      if (commit_needed[s] && !commit_done[s]) begin
        if (lead_commit(s))
          return (all_opened(s - 2) && opened[lead_quadrant(s)] >= s - 1) ? s : 0;
        return all_opened(s - 1) ? s : 0;
      end
    return 0;
  endfunction

  task automatic clear_check();
    logic [31:0] value;
    int sector;
    int pass_at_start;
    sector = awaiting_clear;
    pass_at_start = pass_number;
    reg_read(REG_COMMIT, value);
    if (pass_number != pass_at_start)
      return;
    if (value[31:16] != 16'(sector) || value[15:1] != '0)
      fail($sformatf("COMMIT: expected apply-from sector %0d, seen %h", sector, value));
    if (value[0] === 1'b0) begin
      awaiting_clear = 0;
    end else begin
      clear_retries++;
      if (clear_retries > 24)
        fail($sformatf("COMMIT[0] still set after every quadrant opened sector %0d", sector));
    end
  endtask

  task automatic poll_status();
    logic [31:0] value;
    int closed_before;
    int pass_at_start;
    closed_before = records_closed;
    pass_at_start = pass_number;
    reg_read(REG_STATUS, value);
    if (pass_number != pass_at_start)
      return;
    if (value[15:11] != '0)
      fail($sformatf("STATUS: reserved bits set in %h", value));
    if (int'(value[31:16]) < closed_before)
      fail($sformatf("STATUS: %0d records closed, but %0d were received", value[31:16], closed_before));
    alloc_busy_seen = value[8];
    status_seen = value;
  endtask

  task automatic core_reset(input int length);
    reset_request = length;
    wait (reset_request == 0);
    wait (reset_left == 0);
    shadow_reset();
  endtask

  // A write to THRESH cut by a reset, then the accesses that must follow it
  task automatic cut_access(input int kind, input int offset);
    logic [31:0] written;
    logic [31:0] earlier;
    logic [31:0] value;
    logic [31:0] fresh;
    bit outcome_ok;
    string outcome;

    written = reg_random() & THRESH_MASK;
    earlier = shadow[2];
    port_kind = PORT_CUT;
    port_write = 1'b1;
    port_address = REG_THRESH;
    port_data = written;
    port_at_once = 1'b0;
    cut_kind = kind;
    cut_offset = offset;
    cut_delay = reg_below(8);
    port_pending = 1'b1;
    wait (!port_pending);
    if (kind != RESET_PORT) begin
      wait (reset_request == 0);
      wait (reset_left == 0);
      shadow_reset();
    end

    reg_read(REG_THRESH, value);
    case (kind)
      RESET_CORE: begin
        outcome_ok = value === written || value === THRESH_RESET;
        outcome = $sformatf("%h or the reset value %h", written, THRESH_RESET);
      end
      RESET_PORT: begin
        outcome_ok = value === written || value === earlier;
        outcome = $sformatf("%h or the earlier %h", written, earlier);
      end
      default: begin
        outcome_ok = value === THRESH_RESET;
        outcome = $sformatf("the reset value %h", THRESH_RESET);
      end
    endcase
    if (!outcome_ok)
      fail($sformatf("THRESH after a write cut at reg_clk cycle %0d by %s: expected %s, seen %h", offset,
                     kind == RESET_CORE ? "rst_n" : kind == RESET_PORT ? "reg_rst_n" : "both resets",
                     outcome, value));
    shadow[2] = value;
    fresh = reg_random() & THRESH_MASK;
    reg_write_word(REG_THRESH, fresh);
    reg_read(REG_THRESH, value);
    if (value !== fresh)
      fail($sformatf("THRESH after a reset and a new write: expected %h, seen %h", fresh, value));
    reg_read(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID after a reset: expected %h, seen %h", ID_VALUE, value));
  endtask

  // Accesses cut by rst_n at every clk edge from the request to past the acknowledge
  localparam int          SWEEP_ID       = 0;
  localparam int          SWEEP_READ     = 1;
  localparam int          SWEEP_WRITE    = 2;
  localparam int          SWEEP_EDGES    = 71;
  localparam logic [31:0] THRESH_WRITTEN = 32'h0000_0406;

  int sweep_cuts;
  int sweep_late;
  int outcome_before [SWEEP_ID:SWEEP_WRITE];
  int outcome_reset [SWEEP_ID:SWEEP_WRITE];

  task automatic sweep_cut(input int kind, input int delay);
    logic [31:0] value;
    bit after_reset;
    bit acked_early;
    string label;

    if (kind == SWEEP_READ)
      reg_write_word(REG_THRESH, THRESH_WRITTEN);
    port_kind = PORT_SWEEP;
    port_write = kind == SWEEP_WRITE;
    port_address = kind == SWEEP_ID ? REG_ID : REG_THRESH;
    port_data = kind == SWEEP_WRITE ? THRESH_WRITTEN : '0;
    port_at_once = 1'b0;
    sweep_before = kind == SWEEP_ID ? ID_VALUE : THRESH_WRITTEN;
    sweep_reset = kind == SWEEP_ID ? ID_VALUE : THRESH_RESET;
    stray_address = (kind + delay) % 2 == 0 ? REG_THRESH : REG_UNMAPPED;
    cut_delay = delay;
    port_pending = 1'b1;
    wait (!port_pending);
    shadow_reset();
    label = sweep_text();
    acked_early = acked_before_cut;
    after_reset = port_result === sweep_reset;
    sweep_cuts++;
    if (acked_early)
      sweep_late++;

    // A write carried out before rst_n is lost with the rest of the register file
    reg_read(REG_THRESH, value);
    if (kind == SWEEP_WRITE) begin
      after_reset = value === THRESH_WRITTEN;
      if (acked_early && value !== THRESH_RESET)
        fail($sformatf("THRESH after a %s, acknowledged before rst_n: expected the reset value %h, seen %h",
                       label, THRESH_RESET, value));
      else if (value !== THRESH_WRITTEN && value !== THRESH_RESET)
        fail($sformatf("THRESH after a %s: expected %h or the reset value %h, seen %h", label, THRESH_WRITTEN,
                       THRESH_RESET, value));
    end else if (value !== THRESH_RESET) begin
      fail($sformatf("THRESH after a %s: expected the reset value %h, seen %h", label, THRESH_RESET, value));
    end
    shadow[2] = value & THRESH_MASK;

    reg_read(REG_TRIALS, value);
    if (value !== TRIALS_RESET)
      fail($sformatf("TRIALS after a %s: expected the reset value %h, seen %h", label, TRIALS_RESET, value));
    reg_read(REG_ERROR, value);
    if (value !== '0)
      fail($sformatf("ERROR after a %s: expected 0, seen %h", label, value));

    // Outcome against where rst_n fell, and the acknowledge against the start or the reset's end
    if (kind != SWEEP_ID) begin
      if (after_reset && reset_fall_time > start_time + WINDOW_NS)
        fail($sformatf("%s: carried out after the reset, although rst_n fell %0.1f ns after the start",
                       label, reset_fall_time - start_time));
      if (!after_reset && reset_fall_time < start_time)
        fail($sformatf("%s: carried out before the reset, although rst_n fell %0.1f ns before the start",
                       label, start_time - reset_fall_time));
    end
    if (acked_early || (kind != SWEEP_ID && !after_reset)) begin
      if (ack_edge - start_edge != START_TO_ACK)
        fail($sformatf("%s: reg_ack rose %0d reg_clk edges after the start, expected %0d", label,
                       ack_edge - start_edge, START_TO_ACK));
      if (!acked_early && ack_edge - reset_fall_edge > RESET_TO_ACK + 1)
        fail($sformatf("%s: reg_ack rose %0d reg_clk edges after rst_n fell, expected at most %0d", label,
                       ack_edge - reset_fall_edge, RESET_TO_ACK + 1));
    end else if (kind != SWEEP_ID || reset_fall_time < start_time) begin
      if (ack_edge - reset_rise_edge < RESET_TO_ACK || ack_edge - reset_rise_edge > RESET_TO_ACK + 1)
        fail($sformatf("%s: reg_ack rose %0d reg_clk edges after rst_n rose at %0.1f ns, expected %0d or %0d (start at %0.1f ns, edge %0d, acknowledge edge %0d)",
                       label, ack_edge - reset_rise_edge, reset_rise_time, RESET_TO_ACK, RESET_TO_ACK + 1, start_time,
                       start_edge, ack_edge));
    end

    if (after_reset)
      outcome_reset[kind]++;
    else
      outcome_before[kind]++;
  endtask

  // First access after reg_rst_n, requested on the edge that releases it
  task automatic port_reset_first_access();
    int released;
    int waited;

    for (int gap = 0; gap < 4; gap++) begin
      @(negedge reg_clk);
      wait_ack_low();
      reg_rst_n = 1'b0;
      repeat (REG_RESET_CYCLES + gap) @(negedge reg_clk);
      #(gap * 1.5);
      reg_rst_n = 1'b1;
      released = reg_edges;
      reg_write = 1'b0;
      reg_addr = REG_ID;
      reg_req = 1'b1;
      waited = 0;
      while (reg_ack !== 1'b1) begin
        @(negedge reg_clk);
        waited++;
        if (waited > ACK_LIMIT)
          fail("no reg_ack for the first request after reg_rst_n");
      end
      if (reg_edges - released < PORT_RESET_ACK || reg_edges - released > PORT_RESET_ACK + 1)
        fail($sformatf("first access after reg_rst_n: reg_ack rose %0d reg_clk edges after the release, expected %0d or %0d",
                       reg_edges - released, PORT_RESET_ACK, PORT_RESET_ACK + 1));
      if (reg_rdata !== ID_VALUE)
        fail($sformatf("first access after reg_rst_n: ID read %h", reg_rdata));
      reg_req = 1'b0;
      wait_ack_low();
    end
  endtask

  task automatic sweep_resets();
    logic [31:0] value;

    // One plain access first, so that the port is past its own reset
    reg_read(REG_ID, value);
    sweep_cuts = 0;
    sweep_late = 0;
    for (int kind = SWEEP_ID; kind <= SWEEP_WRITE; kind++) begin
      outcome_before[kind] = 0;
      outcome_reset[kind] = 0;
      for (int delay = 0; delay < SWEEP_EDGES; delay++)
        sweep_cut(kind, delay);
    end
    port_reset_first_access();
    if (sweep_late == 0)
      fail($sformatf("no access was acknowledged within %0d clk cycles, so no rst_n came after reg_ack",
                     SWEEP_EDGES));
    $display("%0d accesses cut by rst_n, %0d after reg_ack: %0d ID reads, THRESH reads %0d with the value before rst_n and %0d with the reset value, THRESH writes %0d lost in the reset and %0d carried out after it",
             sweep_cuts, sweep_late, outcome_before[SWEEP_ID] + outcome_reset[SWEEP_ID],
             outcome_before[SWEEP_READ], outcome_reset[SWEEP_READ], outcome_before[SWEEP_WRITE],
             outcome_reset[SWEEP_WRITE]);
  endtask

  // End of a pass: everything sent, registers agree with the last sections
  task automatic final_checks();
    logic [31:0] value;
    repeat (40) @(negedge reg_clk);
    for (int q = 0; q < QUADS; q++)
      read_results(q, 1'b1);
    reg_read(REG_STATUS, value);
    if (value[3:0] != '0 || value[10:8] != '0 || value[15:11] != '0 || int'(value[31:16]) != records_closed)
      fail($sformatf("STATUS when idle: expected %0d records and no receiver, allocator, fuse or commit activity, seen %h",
                     records_closed, value));
    reg_read(REG_COMMIT, value);
    if (value[0] !== 1'b0)
      fail($sformatf("COMMIT still pending at the end: %h", value));
    for (int q = 0; q < QUADS; q++)
      if (taken_count[q] != stream_length[q])
        fail($sformatf("q%0d: %0d vectors taken of %0d", q, taken_count[q], stream_length[q]));
    $display("pass %0d complete at %0.1f ns: %0d records", pass_number, $realtime, records_closed);
  endtask

  // Jobs that the scenario hands to the daemon
  localparam int JOB_ACCESS     = 0;
  localparam int JOB_CUT        = 1;
  localparam int JOB_CORE_RESET = 2;
  localparam int JOB_PORT_RESET = 3;
  localparam int JOB_COMMIT     = 4;
  localparam int JOB_FINAL      = 5;
  localparam int JOB_SWEEP      = 6;

  bit          job_pending;
  int          job_kind;
  bit          job_write;
  logic [7:0]  job_address;
  logic [31:0] job_data;
  logic [31:0] job_result;
  bit          job_at_once;
  bit          job_both;
  bit          job_then_read;
  int          job_offset;

  task automatic serve_job();
    case (job_kind)
      JOB_ACCESS: begin
        port_access(job_write, job_address, job_data, job_result, job_at_once);
        if (job_write && job_address >= REG_TRIALS && job_address <= REG_SPARES)
          shadow[job_address] = job_data & shadow_mask(int'(job_address));
      end
      JOB_CUT: cut_access(int'(job_offset / 16), job_offset % 16);
      JOB_CORE_RESET: begin
        core_reset(RESET_CYCLES);
        if (job_then_read)
          port_access(1'b0, job_address, '0, job_result, 1'b0);
      end
      JOB_PORT_RESET: begin
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        if (job_both)
          reset_request = RESET_CYCLES;
        repeat (REG_RESET_CYCLES) @(negedge reg_clk);
        if (reg_ack !== 1'b0)
          fail($sformatf("reg_ack is not low after %0d reg_clk cycles of reg_rst_n", REG_RESET_CYCLES));
        if (job_both) begin
          wait (reset_request == 0);
          wait (reset_left == 0);
          shadow_reset();
        end
        reg_rst_n = 1'b1;
        port_access(1'b0, job_address, '0, job_result, 1'b1);
      end
      JOB_COMMIT: do_commit(int'(job_data));
      JOB_SWEEP: sweep_resets();
      default: final_checks();
    endcase
  endtask

  task automatic daemon_loop();
    int sector;
    forever begin
      sector = commit_due();
      if (job_pending) begin
        serve_job();
        job_pending = 1'b0;
      end else if (sector != 0) begin
        do_commit(sector);
      end else if (lag_commit_due()) begin
        lag_commit();
      end else if (awaiting_clear != 0 && all_opened(awaiting_clear)) begin
        clear_check();
      end else if (traffic_mode == TRAFFIC_CASE && verdict_read_due != '0) begin
        for (int q = 0; q < QUADS; q++)
          if (verdict_read_due[q]) begin
            verdict_read_due[q] = 1'b0;
            read_results(q, 1'b0);
            break;
          end
      end else if (opt_poll) begin
        poll_status();
      end else begin
        @(negedge reg_clk or posedge job_pending);
      end
    end
  endtask

  task automatic post_job(input int kind);
    job_kind = kind;
    job_pending = 1'b1;
    wait (!job_pending);
  endtask

  task automatic scenario_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 input bit at_once);
    job_write = write;
    job_address = address;
    job_data = data;
    job_at_once = at_once;
    post_job(JOB_ACCESS);
  endtask

  task automatic scenario_cut(input int kind, input int offset);
    job_offset = kind * 16 + offset;
    post_job(JOB_CUT);
  endtask

  // Register tests, one table of accesses
  localparam int CHECKS = 64;
  bit          check_write [CHECKS];
  logic [7:0]  check_address [CHECKS];
  logic [31:0] check_data [CHECKS];
  logic [31:0] check_expected [CHECKS];
  string       check_text [CHECKS];
  int          check_count;

  function automatic void add_check(input bit write, input logic [7:0] address, input logic [31:0] data,
                                    input logic [31:0] expected, input string text);
    check_write[check_count] = write;
    check_address[check_count] = address;
    check_data[check_count] = data;
    check_expected[check_count] = expected;
    check_text[check_count] = text;
    check_count++;
  endfunction

  task automatic run_checks();
    for (int i = 0; i < check_count; i++) begin
      scenario_access(check_write[i], check_address[i], check_data[i], 1'b0);
      if (!check_write[i] && job_result !== check_expected[i])
        fail($sformatf("%s: index %h expected %h, seen %h", check_text[i], check_address[i],
                       check_expected[i], job_result));
    end
    check_count = 0;
  endtask

  task automatic test_registers();
    logic [31:0] pattern;
    logic [7:0] unmapped;

    check_count = 0;
    add_check(0, REG_ID, 0, ID_VALUE, "reset value of ID");
    add_check(0, REG_TRIALS, 0, TRIALS_RESET, "reset value of TRIALS");
    add_check(0, REG_THRESH, 0, THRESH_RESET, "reset value of THRESH");
    add_check(0, REG_POLICY, 0, POLICY_RESET, "reset value of POLICY");
    add_check(0, REG_SPARES, 0, SPARES_RESET, "reset value of SPARES");
    add_check(0, REG_COMMIT, 0, 0, "reset value of COMMIT");
    add_check(0, REG_STATUS, 0, 0, "reset value of STATUS");
    add_check(0, REG_ERROR, 0, 0, "reset value of ERROR");
    for (int q = 0; q < QUADS; q++) begin
      add_check(0, REG_VERDICT + 8'(q), 0, 0, "reset value of VERDICT_Q");
      add_check(0, REG_SEARCH + 8'(q), 0, 0, "reset value of SEARCH_Q");
    end
    run_checks();

    // Shadow registers
    for (int index = 1; index <= 4; index++) begin
      pattern = reg_random();
      add_check(1, 8'(index), '1, 0, "");
      add_check(0, 8'(index), 0, shadow_mask(index), "shadow register written with ones");
      add_check(1, 8'(index), pattern, 0, "");
      add_check(0, 8'(index), 0, pattern & shadow_mask(index), "shadow register written with a pattern");
      add_check(1, 8'(index), 0, 0, "");
      add_check(0, 8'(index), 0, 0, "shadow register written with zeros");
    end
    run_checks();

    // Read-only registers ignore writes
    add_check(1, REG_ID, '1, 0, "");
    add_check(1, REG_STATUS, '1, 0, "");
    for (int q = 0; q < QUADS; q++) begin
      add_check(1, REG_VERDICT + 8'(q), reg_random(), 0, "");
      add_check(1, REG_SEARCH + 8'(q), reg_random(), 0, "");
    end
    add_check(0, REG_ID, 0, ID_VALUE, "ID after a write");
    add_check(0, REG_STATUS, 0, 0, "STATUS after a write");
    for (int q = 0; q < QUADS; q++) begin
      add_check(0, REG_VERDICT + 8'(q), 0, 0, "VERDICT_Q after a write");
      add_check(0, REG_SEARCH + 8'(q), 0, 0, "SEARCH_Q after a write");
    end
    add_check(0, REG_ERROR, 0, 0, "ERROR after writes to read-only registers");
    add_check(1, REG_COMMIT, 32'hFFFF_FFFE, 0, "");
    add_check(0, REG_COMMIT, 0, 0, "COMMIT after a write with [0] clear");
    run_checks();

    // Unmapped indices, and ERROR as write-one-to-clear
    unmapped = 8'h10 + 8'(reg_below(240));
    add_check(0, unmapped, 0, 0, "unmapped index");
    add_check(0, REG_ERROR, 0, 2, "ERROR after an unmapped read");
    add_check(1, REG_ERROR, 1, 0, "");
    add_check(0, REG_ERROR, 0, 2, "ERROR after writing 1 to the clear bit 0");
    add_check(1, REG_ERROR, 2, 0, "");
    add_check(0, REG_ERROR, 0, 0, "ERROR after writing 1 to bit 1");
    add_check(1, 8'hFF, '1, 0, "");
    add_check(0, REG_ERROR, 0, 2, "ERROR after an unmapped write");
    add_check(0, 8'h10, 0, 0, "index 10 after an unmapped write");
    add_check(1, REG_ERROR, '1, 0, "");
    add_check(0, REG_ERROR, 0, 0, "ERROR after writing ones");
    run_checks();

    // A pending commit, and a second one refused
    while (!all_opened(0))
      @(negedge reg_clk);
    job_data = 1;
    post_job(JOB_COMMIT);
    scenario_access(1'b0, REG_STATUS, 0, 1'b0);
    if (job_result[10] !== 1'b1)
      fail($sformatf("STATUS[10] clear while a commit is pending: %h", job_result));
    for (int index = 1; index <= 4; index++)
      add_check(1, 8'(index), reg_random(), 0, "");
    add_check(1, REG_COMMIT, 1, 0, "");
    add_check(0, REG_ERROR, 0, 1, "ERROR after a commit while one is pending");
    add_check(0, REG_COMMIT, 0, 32'h0001_0001, "COMMIT after a refused commit");
    add_check(1, REG_ERROR, 1, 0, "");
    add_check(0, REG_ERROR, 0, 0, "ERROR after clearing bit 0");
    add_check(1, REG_COMMIT, 0, 0, "");
    add_check(0, REG_ERROR, 0, 0, "ERROR after a COMMIT write with [0] clear");
    run_checks();
    $display("register tests done at %0.1f ns", $realtime);
  endtask

  // Scenarios
  function automatic bit pass_done();
    if (traffic_mode != TRAFFIC_CASE)
      return 1'b0;
    for (int q = 0; q < QUADS; q++)
      if (position[q] < stream_length[q] || sections_seen[q] < expected_sections[q] || verdict_read_due[q])
        return 1'b0;
    return sections_in_record == 0 && !have_low && awaiting_clear == 0;
  endfunction

  task automatic finish_pass();
    while (!pass_done())
      @(negedge reg_clk);
    post_job(JOB_FINAL);
  endtask

  task automatic start_up(input bit access_at_once);
    repeat (10) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    if (access_at_once) begin
      scenario_access(1'b0, REG_ID, 0, 1'b1);
      if (job_result !== ID_VALUE)
        fail($sformatf("ID in the first reg_clk cycle after both resets: expected %h, seen %h", ID_VALUE,
                       job_result));
    end
    wait (reset_left == 0);
  endtask

  task automatic wait_half_sector();
    while (taken_count[0] < (sector_last[0][0] + 2) / 2)
      @(negedge reg_clk);
  endtask

  task automatic wait_allocation();
    alloc_busy_seen = 1'b0;
    opt_poll = 1'b1;
    while (!alloc_busy_seen)
      @(negedge reg_clk);
    opt_poll = 1'b0;
  endtask

  task automatic wait_record_stall();
    fuse_stall_words = 1 + reg_below(8);
    fuse_stalled = 1'b0;
    fuse_mode = FUSE_STALL;
    while (!fuse_stalled)
      @(negedge reg_clk);
  endtask

  task automatic scenario_reset_core();
    start_up(1'b0);
    wait_half_sector();
    $display("rst_n in the middle of vectors");
    job_then_read = 1'b0;
    post_job(JOB_CORE_RESET);
    wait_allocation();
    $display("rst_n in the middle of an allocation");
    post_job(JOB_CORE_RESET);
    wait_record_stall();
    $display("rst_n in the middle of a record, after %0d words", fuse_stall_words);
    post_job(JOB_CORE_RESET);
    fuse_mode = FUSE_ALWAYS;
    finish_pass();
  endtask

  task automatic scenario_reset_reg();
    start_up(1'b0);
    for (int i = 0; i < 6; i++) begin
      repeat (10 + reg_below(80)) @(negedge reg_clk);
      scenario_cut(RESET_PORT, reg_below(8));
    end
    $display("register port resets done at %0.1f ns", $realtime);
    finish_pass();
  endtask

  task automatic scenario_reset_both();
    start_up(1'b0);
    wait_half_sector();
    $display("both resets in the middle of vectors");
    scenario_cut(RESET_BOTH, reg_below(7));
    wait_allocation();
    $display("both resets in the middle of an allocation");
    scenario_cut(RESET_BOTH, reg_below(7));
    wait_record_stall();
    $display("both resets in the middle of a record, after %0d words", fuse_stall_words);
    scenario_cut(RESET_BOTH, reg_below(7));
    fuse_mode = FUSE_ALWAYS;
    finish_pass();
  endtask

  task automatic scenario_reset_min();
    start_up(1'b0);
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++)
      for (int offset = 0; offset < 9; offset++) begin
        repeat (2 + reg_below(50)) @(negedge reg_clk);
        scenario_cut(kind, offset);
      end
    $display("minimum resets at every offset done at %0.1f ns", $realtime);
    traffic_mode = TRAFFIC_CASE;
    job_then_read = 1'b0;
    post_job(JOB_CORE_RESET);
    finish_pass();
  endtask

  task automatic scenario_first_access();
    start_up(1'b1);
    while (records_closed < 1)
      @(negedge reg_clk);

    job_then_read = 1'b1;
    job_address = REG_TRIALS;
    post_job(JOB_CORE_RESET);
    if (job_result !== TRIALS_RESET)
      fail($sformatf("TRIALS in the first reg_clk cycle after rst_n: expected %h, seen %h", TRIALS_RESET,
                     job_result));
    while (records_closed < 1)
      @(negedge reg_clk);

    job_both = 1'b0;
    job_address = REG_SPARES;
    post_job(JOB_PORT_RESET);
    if (job_result !== shadow[4])
      fail($sformatf("SPARES in the first reg_clk cycle after reg_rst_n: expected %h, seen %h", shadow[4],
                     job_result));
    repeat (20 + reg_below(40)) @(negedge reg_clk);

    job_both = 1'b1;
    job_address = REG_THRESH;
    post_job(JOB_PORT_RESET);
    if (job_result !== THRESH_RESET)
      fail($sformatf("THRESH in the first reg_clk cycle after both resets: expected %h, seen %h", THRESH_RESET,
                     job_result));
    finish_pass();
  endtask

  function automatic int idle_cycles();
    int newest;
    newest = 0;
    for (int q = 0; q < QUADS; q++)
      if (last_vector_cycle[q] > newest)
        newest = last_vector_cycle[q];
    return int'(cycle) - newest;
  endfunction

  task automatic scenario_backpressure();
    int waited;
    int closed_at_stall;
    start_up(1'b0);

    // Short random sectors against a stalled fuse link, until the stall reaches every fv port
    fuse_stall_words = 0;
    fuse_mode = FUSE_STALL;
    opt_poll = 1'b1;
    waited = 0;
    while (idle_cycles() < 4000 || status_seen[3:0] != 4'hF) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 8000)
        fail($sformatf("vectors still taken with the fuse link stalled, STATUS %h", status_seen));
    end
    opt_poll = 1'b0;
    closed_at_stall = records_closed;
    $display("fuse link stalled: no vector taken for %0d cycles, STATUS %h at %0.1f ns", idle_cycles(),
             status_seen, $realtime);

    fuse_mode = FUSE_ALWAYS;
    while (records_closed < closed_at_stall + 10)
      @(negedge reg_clk);
    $display("%0d records sent after the stall at %0.1f ns", records_closed, $realtime);

    fuse_mode = FUSE_RANDOM;
    traffic_mode = TRAFFIC_CASE;
    job_then_read = 1'b0;
    post_job(JOB_CORE_RESET);
    finish_pass();
  endtask

  task automatic scenario_regs();
    start_up(1'b0);
    post_job(JOB_SWEEP);
    test_registers();
    traffic_mode = TRAFFIC_CASE;
    wait_half_sector();
    // Shadow writes with no commit must reach no sector
    for (int index = 1; index <= 4; index++)
      add_check(1, 8'(index), reg_random(), 0, "");
    run_checks();
    finish_pass();
  endtask

  // Workload figures
  task automatic report_figures();
    real vector_interval;
    real sector_interval;
    real value;
    longint spans;
    longint gaps;
    int last_sector;

    vector_interval = 0.0;
    sector_interval = 0.0;
    last_sector = sector_count - 1;
    for (int q = 0; q < QUADS; q++) begin
      spans = 0;
      gaps = 0;
      for (int s = 0; s < sector_count; s++)
        if (!held[q][s] && sector_last[q][s] > sector_first[q][s]) begin
          spans += longint'(last_take[q][s] - first_take[q][s]);
          gaps += longint'(sector_last[q][s] - sector_first[q][s]);
        end
      if (gaps == 0)
        fail($sformatf("q%0d: no sector to measure the vector interval on", q));
      value = real'(spans) / real'(gaps);
      if (value > vector_interval)
        vector_interval = value;
      value = real'(last_take[q][last_sector] - first_take[q][0])
              / real'(sector_last[q][last_sector] - sector_first[q][0]);
      if (value > sector_interval)
        sector_interval = value;
    end
    $display("FIGURE vector_interval_cycles %0.3f", vector_interval);
    $display("FIGURE sector_interval_cycles %0.3f", sector_interval);
    $display("FIGURE search_cycles_per_line %0d", search_ratio_worst);
    $display("FIGURE overlap_cycles %0d", overlap_best);
    $display("FIGURE overlap_start_ns %0.1f", overlap_best_start);
    $display("FIGURE overlap_end_ns %0.1f", overlap_best_end);
    if (vector_interval > 2.0)
      fail($sformatf("vector interval %0.3f cycles, at most 2 allowed", vector_interval));
    if (search_reads == 0)
      fail("no allocation with a searched table was read back");
    if (search_ratio_worst > 256)
      fail($sformatf("search takes %0d cycles a line, at most 256 allowed", search_ratio_worst));
    if (overlap_best == 0)
      fail("no cycle with all four quadrants accumulating while the allocator was busy");
  endtask

  // Configuration and start
  task automatic configure();
    case_name = test_name;
    traffic_mode = TRAFFIC_CASE;
    case (test_name)
      "workload", "review_a", "review_b", "settings", "order": ;
      "backpressure": begin
        case_name = "random";
        traffic_mode = TRAFFIC_RANDOM;
        random_last_odds = 4;
        opt_gaps = 1'b1;
        opt_messy = 1'b1;
      end
      "regs": begin
        case_name = "random";
        traffic_mode = TRAFFIC_OFF;
        opt_lag_commits = 1'b1;
      end
      "reset_core", "reset_reg", "reset_both": begin
        case_name = "random";
        opt_gaps = 1'b1;
        opt_messy = 1'b1;
      end
      "reset_min": begin
        case_name = "random";
        traffic_mode = TRAFFIC_RANDOM;
        opt_gaps = 1'b1;
        opt_messy = 1'b1;
      end
      "first_access": case_name = "random";
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  task automatic initialize();
    error_count = 0;
    error_limit = 1;
    opt_gaps = 1'b0;
    opt_messy = 1'b0;
    opt_poll = 1'b0;
    opt_lag_commits = 1'b0;
    lag_commits = 0;
    random_last_odds = 48;
    fuse_mode = FUSE_ALWAYS;
    fuse_hold_left = 0;
    fuse_hold_value = 1'b1;
    fuse_stall_words = 0;
    fuse_prev_valid = 1'b0;
    fuse_prev_ready = 1'b0;
    fuse_prev_last = 1'b0;
    fuse_prev_data = '0;
    cycle = 0;
    last_progress = 0;
    reset_left = INITIAL_RESET;
    reset_request = 0;
    reset_low_cycles = 0;
    release_cycles = 0;
    reset_acted = 1'b0;
    pass_number = 0;
    search_ratio_worst = 0;
    search_reads = 0;
    overlap_run = 0;
    overlap_best = 0;
    overlap_run_start = 0;
    overlap_best_start = 0;
    overlap_best_end = 0;
    low_word = '0;
    current_quad = 0;
    current_header = '0;
    record_sector = '0;
    port_pending = 1'b0;
    port_kind = PORT_ACCESS;
    port_result = '0;
    job_pending = 1'b0;
    job_then_read = 1'b0;
    job_both = 1'b0;
    job_result = '0;
    check_count = 0;
    for (int q = 0; q < QUADS; q++) begin
      close_cycle[q] = 0;
      record_order[q] = 0;
      fv_row[q] = '0;
      fv_bits[q] = '0;
    end
    clk = 1'b0;
    reg_clk = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fv_valid = '0;
    fv_kind = '0;
    fv_last = '0;
    fuse_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    scan_enable = 1'b0;
    scan_in = '0;
    shadow_reset();
    restart_pass();
  endtask

  initial begin
    initialize();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.0;
    if (!$value$plusargs("max_errors=%d", error_limit))
      error_limit = 1;
    core_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    reg_state = 32'h6C07_8965 ^ (seed * 32'h85EB_CA6B);
    if (core_state == '0)
      core_state = 32'h1;
    if (reg_state == '0)
      reg_state = 32'h1;
    reg_period_ns = 10.0 * (1.0 + real'(reg_below(161) - 80) / 10000.0);
    reg_phase_ns = real'(reg_below(1000)) / 100.0;
    configure();
    $display("test %s, case %s, seed %0d, clk %0.3f ns, reg_clk %0.4f ns from %0.2f ns", test_name,
             case_name, seed, clk_period_ns, reg_period_ns, reg_phase_ns);
    crc_self_test();
    load_case();
    if (error_count != 0) begin
      $display("BENCH FAIL");
      $finish;
    end

    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #(reg_phase_ns);
        forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
      end
      port_driver_loop();
      daemon_loop();
    join_none

    case (test_name)
      "workload": begin
        opt_poll = 1'b1;
        start_up(1'b0);
        while (!pass_done())
          @(negedge reg_clk);
        opt_poll = 1'b0;
        post_job(JOB_FINAL);
        report_figures();
      end
      "backpressure": scenario_backpressure();
      "regs": scenario_regs();
      "reset_core": scenario_reset_core();
      "reset_reg": scenario_reset_reg();
      "reset_both": scenario_reset_both();
      "reset_min": scenario_reset_min();
      "first_access": scenario_first_access();
      default: begin
        start_up(1'b0);
        finish_pass();
      end
    endcase

    // Nothing more may arrive once every section is in
    repeat (50) @(negedge reg_clk);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(400_000.0);
    fail("watchdog: the run did not end within 400 us");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
