// ============================================================================
// pass_tb.sv
// Stager, lanes and reorder over whole passes
// ============================================================================

`timescale 1ns / 1ps

module pass_tb;

  parameter int LANES = 2;

  localparam int PERIOD = 48 / LANES;
  localparam int PASSES = 6;
  localparam int GROUPS = 66;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                pass_start;
  logic                pass_two;
  logic                bank;
  logic                factor_buffer;
  logic                table_buffer;
  logic [1:0]          mod;
  logic                grid_req;
  logic                grid_bank;
  logic [7:0]          grid_addr;
  logic [383:0]        grid_rdata;
  logic                table_req;
  logic [7:0]          table_addr;
  logic [127:0]        table_rdata;
  logic [863:0]        factor_m;
  logic [767:0]        factor_g;
  logic [767:0]        factor_l;
  logic [LANES-1:0]    lane_job_start;
  logic [LANES-1:0]    lane_job_pass_two;
  logic [2*LANES-1:0]  lane_job_mod;
  logic [10*LANES-1:0] lane_job_tag;
  logic [24*LANES-1:0] lane_feed_y;
  logic [36*LANES-1:0] lane_feed_m;
  logic [31:0]         lane_feed_g;
  logic [31:0]         lane_feed_l;
  logic [48*LANES-1:0] lane_feed_weight;
  logic [LANES-1:0]    lane_result_valid;
  logic [LANES-1:0]    lane_result_first;
  logic [28*LANES-1:0] lane_result;
  logic [LANES-1:0]    lane_result_pass_two;
  logic [10*LANES-1:0] lane_result_tag;
  logic                decision_req;
  logic [7:0]          decision_addr;
  logic [127:0]        decision_wdata;
  logic                m_sym_tvalid;
  logic [55:0]         m_sym_tdata;
  logic                m_sym_tlast;

  pnc_group_stage #(.LANES(LANES)) u_stage (.*);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pnc_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .job_start       (lane_job_start[lane]),
      .job_pass_two    (lane_job_pass_two[lane]),
      .job_mod         (lane_job_mod[2*lane +: 2]),
      .job_tag         (lane_job_tag[10*lane +: 10]),
      .feed_y          (lane_feed_y[24*lane +: 24]),
      .feed_m          (lane_feed_m[36*lane +: 36]),
      .feed_g          (lane_feed_g),
      .feed_l          (lane_feed_l),
      .feed_weight     (lane_feed_weight[48*lane +: 48]),
      .result_valid    (lane_result_valid[lane]),
      .result_first    (lane_result_first[lane]),
      .result          (lane_result[28*lane +: 28]),
      .result_pass_two (lane_result_pass_two[lane]),
      .result_tag      (lane_result_tag[10*lane +: 10])
    );
  end

  pnc_out_reorder #(.LANES(LANES)) u_reorder (.*);

  // Memories behind the registered wrappers
  logic [127:0] grid_slot_rdata [2][3];
  logic [2:0]   bank_history;

  for (genvar side = 0; side < 2; side++) begin : g_bank
    for (genvar slot = 0; slot < 3; slot++) begin : g_slot
      pnc_sram u_sram (
        .clk       (clk),
        .test_mode (1'b0),
        .req       (grid_req && (grid_bank == 1'(side))),
        .write     (1'b0),
        .addr      (grid_addr),
        .wdata     ('0),
        .rdata     (grid_slot_rdata[side][slot])
      );

      // Loaded once the vectors are read
      initial begin
        #2;
        for (int row = 0; row < 198; row++) begin
          u_sram.u_macro.mem[row] = grid_rows[198*side + row][128*slot +: 128];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_history <= {bank_history[1:0], grid_bank};
  end

  assign grid_rdata = {grid_slot_rdata[bank_history[2]][2], grid_slot_rdata[bank_history[2]][1],
                       grid_slot_rdata[bank_history[2]][0]};

  pnc_sram u_table (
    .clk       (clk),
    .test_mode (1'b0),
    .req       (table_req),
    .write     (1'b0),
    .addr      (table_addr),
    .wdata     ('0),
    .rdata     (table_rdata)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [383:0] grid_rows   [2*198];
  logic [127:0] table_words [256];
  logic [19:0]  pass_words  [PASSES];
  logic [127:0] expect_words[PASSES*198];
  logic [55:0]  expect_beats[PASSES*1584];
  logic [863:0] factor_m_file [1];
  logic [767:0] factor_g_file [1];
  logic [767:0] factor_l_file [1];
  longint       pass_begin  [PASSES];
  string        folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors folder");
    end
    $readmemh({folder, "/grid0.hex"}, grid_rows, 0, 197);
    $readmemh({folder, "/grid1.hex"}, grid_rows, 198, 395);
    $readmemh({folder, "/table.hex"}, table_words);
    $readmemh({folder, "/passes.hex"}, pass_words);
    $readmemh({folder, "/factor_m.hex"}, factor_m_file);
    $readmemh({folder, "/factor_g.hex"}, factor_g_file);
    $readmemh({folder, "/factor_l.hex"}, factor_l_file);
    factor_m = factor_m_file[0];
    factor_g = factor_g_file[0];
    factor_l = factor_l_file[0];
    for (int number = 0; number < PASSES; number++) begin
      if (pass_words[number][0]) begin
        $readmemh({folder, $sformatf("/expect%0d.hex", number)}, expect_beats, 1584 * number,
                  1584 * number + 1583);
      end else begin
        $readmemh({folder, $sformatf("/expect%0d.hex", number)}, expect_words, 198 * number,
                  198 * number + 197);
      end
    end
    for (int word = 0; word < 256; word++) begin
      u_table.u_macro.mem[word] = table_words[word];
    end
    // Passes back to back, except for the gap before the third
    pass_begin[0] = 40;
    for (int number = 1; number < PASSES; number++) begin
      pass_begin[number] = pass_begin[number-1] + GROUPS * PERIOD
                           + longint'(pass_words[number][19:8]);
    end
  end

  // ==========================================================================
  // Sequencer stand-in and checks
  // ==========================================================================

  longint cycle = 0;
  int     failed = 0;
  int     words_seen = 0;
  int     beats_seen = 0;
  int     reads_seen = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string text);
    if (failed < 20) begin
      $display("cycle %0d: %s", cycle, text);
    end
    failed++;
  endtask

  always @(negedge clk) begin
    logic         read_expected;
    logic [7:0]   read_address;
    logic         read_bank;
    logic         word_expected;
    logic [7:0]   word_address;
    logic [127:0] word_value;
    logic         beat_expected;
    logic [55:0]  beat_value;
    logic         beat_last;

    if (cycle == 4) begin
      rst_n <= 1'b1;
    end

    pass_start    <= 1'b0;
    pass_two      <= 1'($urandom);
    bank          <= 1'($urandom);
    factor_buffer <= 1'($urandom);
    table_buffer  <= 1'($urandom);
    mod           <= 2'($urandom);
    for (int number = 0; number < PASSES; number++) begin
      if (cycle == pass_begin[number] - 1) begin
        pass_start    <= 1'b1;
        pass_two      <= pass_words[number][0];
        bank          <= pass_words[number][1];
        factor_buffer <= pass_words[number][2];
        table_buffer  <= pass_words[number][3];
        mod           <= pass_words[number][5:4];
      end
    end

    // Expected activity of this cycle
    read_expected = 1'b0;
    read_address  = '0;
    read_bank     = 1'b0;
    word_expected = 1'b0;
    word_address  = '0;
    word_value    = '0;
    beat_expected = 1'b0;
    beat_value    = '0;
    beat_last     = 1'b0;
    for (int number = 0; number < PASSES; number++) begin
      longint offset;
      int     period;
      int     inside_cycle;
      offset = cycle - pass_begin[number];
      if (offset >= 0) begin
        period = int'(offset / PERIOD);
        inside_cycle = int'(offset % PERIOD);
        if (period < GROUPS && inside_cycle < 3) begin
          read_expected = 1'b1;
          read_address  = 8'(3 * period + inside_cycle);
          read_bank     = pass_words[number][1];
        end
        if (!pass_words[number][0] && period >= 3 && period < GROUPS + 3 && inside_cycle < 3) begin
          word_expected = 1'b1;
          word_address  = 8'(3 * (period - 3) + inside_cycle);
          word_value    = expect_words[198 * number + 3 * (period - 3) + inside_cycle];
        end
        if (pass_words[number][0] && period >= 4 && period < GROUPS + 4 && inside_cycle < 24) begin
          beat_expected = 1'b1;
          beat_value    = expect_beats[1584 * number + 24 * (period - 4) + inside_cycle];
          beat_last     = (period == GROUPS + 3) && (inside_cycle == 23);
        end
      end
    end

    if (rst_n) begin
      if (grid_req !== read_expected) begin
        fail($sformatf("grid_req %0d, expected %0d", grid_req, read_expected));
      end else if (read_expected && (grid_addr !== read_address || grid_bank !== read_bank)) begin
        fail($sformatf("grid read %0d bank %0d, expected %0d bank %0d", grid_addr, grid_bank,
                       read_address, read_bank));
      end
      reads_seen += int'(grid_req);

      if (decision_req !== word_expected) begin
        fail($sformatf("decision_req %0d, expected %0d", decision_req, word_expected));
      end else if (word_expected) begin
        words_seen++;
        if (decision_addr !== word_address || decision_wdata !== word_value) begin
          fail($sformatf("decision word %0d = %032h, expected %0d = %032h", decision_addr,
                         decision_wdata, word_address, word_value));
        end
      end

      if (m_sym_tvalid !== beat_expected) begin
        fail($sformatf("m_sym_tvalid %0d, expected %0d", m_sym_tvalid, beat_expected));
      end else if (beat_expected) begin
        beats_seen++;
        if (m_sym_tdata !== beat_value || m_sym_tlast !== beat_last) begin
          fail($sformatf("beat %014h last %0d, expected %014h last %0d", m_sym_tdata, m_sym_tlast,
                         beat_value, beat_last));
        end
      end else if (m_sym_tlast !== 1'b0) begin
        fail("m_sym_tlast without a beat");
      end
    end

    if (cycle == pass_begin[PASSES-1] + (GROUPS + 6) * PERIOD) begin
      if (words_seen != PASSES / 2 * 198 || beats_seen != PASSES / 2 * 1584 || reads_seen != PASSES * 198) begin
        fail($sformatf("%0d words, %0d beats, %0d reads", words_seen, beats_seen, reads_seen));
      end
      $display("pass LANES=%0d: %0d decision words, %0d beats, %0d failed", LANES, words_seen,
               beats_seen, failed);
      if (failed != 0) begin
        $fatal(1, "pass test failed");
      end
      $finish;
    end
  end

endmodule
