// ============================================================================
// tb_refit.sv
// Unit testbench of pnc_refit with SRAM wrappers and pilot store
// ============================================================================

`timescale 1ns / 1ps

module tb_refit #(
  parameter int LANES = 2
);

  localparam int GROUP_CYCLES = 48 / LANES;
  localparam int CLOSE_CYCLES = 71 * GROUP_CYCLES;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         bank;
  logic         table_buffer;
  logic [1:0]   modulation;
  logic         ptrs_spacing;
  logic [3:0]   ptrs_offset;
  logic         dec_req;
  logic [7:0]   dec_addr;
  logic [127:0] dec_rdata;
  logic         grid_req;
  logic         grid_bank;
  logic [7:0]   grid_addr;
  logic [383:0] grid_rdata;
  logic         table_req;
  logic [7:0]   table_addr;
  logic [127:0] table_rdata;
  logic         pilot_bank;
  logic [7:0]   pilot_index;
  logic [1:0]   pilot_value;
  logic         done;
  logic [35:0]  a00;
  logic [35:0]  a11;
  logic [35:0]  a22;
  logic [73:0]  a01;
  logic [73:0]  a02;
  logic [73:0]  a12;
  logic [69:0]  b0;
  logic [69:0]  b1;
  logic [69:0]  b2;

  pnc_refit #(
    .LANES (LANES)
  ) dut (.*);

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic [383:0] grid_rdata_bank [2];
  logic [1:0]   pilot_store [2][132];
  logic [1:0]   pilot_pipe [2];
  int           pilot_latency;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar s = 0; s < 3; s++) begin : g_slot
      pnc_sram u_sram (
        .clk       (clk),
        .test_mode (1'b0),
        .req       (grid_req && (grid_bank == b)),
        .write     (1'b0),
        .addr      (grid_addr),
        .wdata     (128'd0),
        .rdata     (grid_rdata_bank[b][128*s +: 128])
      );
    end
  end

  pnc_sram u_sram_dec (
    .clk       (clk),
    .test_mode (1'b0),
    .req       (dec_req),
    .write     (1'b0),
    .addr      (dec_addr),
    .wdata     (128'd0),
    .rdata     (dec_rdata)
  );

  pnc_sram u_sram_table (
    .clk       (clk),
    .test_mode (1'b0),
    .req       (table_req),
    .write     (1'b0),
    .addr      (table_addr),
    .wdata     (128'd0),
    .rdata     (table_rdata)
  );

  // The bank select of the rdata follows the request by three cycles
  logic [2:0] bank_delay;
  always_ff @(posedge clk) begin
    bank_delay <= {bank_delay[1:0], grid_bank};
  end
  assign grid_rdata = grid_rdata_bank[bank_delay[2]];

  // Pilot store read with 0, 1 or 2 register stages
  always_ff @(posedge clk) begin
    pilot_pipe[0] <= pilot_store[pilot_bank][pilot_index];
    pilot_pipe[1] <= pilot_pipe[0];
  end
  assign pilot_value = (pilot_latency == 0) ? pilot_store[pilot_bank][pilot_index] :
                       (pilot_latency == 1) ? pilot_pipe[0] : pilot_pipe[1];

  // ==========================================================================
  // Request check
  // ==========================================================================

  int cycle_count;
  int errors;
  int done_cycle;
  logic running;
  logic [1:0]  config_mod;
  logic        config_bank;
  logic        config_table;

  always_ff @(posedge clk) begin
    int period;
    int in_period;
    int group;
    int word;
    logic expect_read;
    logic expect_table;
    if (running) begin
      period       = cycle_count / GROUP_CYCLES;
      in_period    = cycle_count % GROUP_CYCLES;
      group        = period - 4;
      expect_read  = (period >= 4) && (period <= 69) && (in_period >= 12) && (in_period <= 14);
      expect_table = expect_read && (in_period <= 13);
      word         = 3 * (group / 2) + (group % 2) + in_period - 12;
      if (dec_req !== expect_read || grid_req !== expect_read || table_req !== expect_table) begin
        errors++;
        if (errors < 10) begin
          $display("MISMATCH request at cycle %0d: dec %b grid %b table %b", cycle_count, dec_req, grid_req, table_req);
        end
      end
      if (expect_read && (dec_addr !== 8'(3 * group + in_period - 12) || grid_addr !== 8'(3 * group + in_period - 12) ||
                          grid_bank !== config_bank || pilot_bank !== config_bank)) begin
        errors++;
        if (errors < 10) begin
          $display("MISMATCH address at cycle %0d: dec %0d grid %0d bank %b", cycle_count, dec_addr, grid_addr, grid_bank);
        end
      end
      if (expect_table && table_addr !== 8'(128 * config_table + word)) begin
        errors++;
        if (errors < 10) begin
          $display("MISMATCH table address at cycle %0d: %0d", cycle_count, table_addr);
        end
      end
      if (done && done_cycle < 0) begin
        done_cycle = cycle_count;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  longint settings [6];
  longint expected [15];
  int     file;
  int     count;
  int     cases;
  int     done_max;

  task automatic compare(input int index, input string when);
    longint seen [15];
    seen[0]  = longint'(a00);
    seen[1]  = longint'(a11);
    seen[2]  = longint'(a22);
    seen[3]  = longint'($signed(a01[36:0]));
    seen[4]  = longint'($signed(a01[73:37]));
    seen[5]  = longint'($signed(a02[36:0]));
    seen[6]  = longint'($signed(a02[73:37]));
    seen[7]  = longint'($signed(a12[36:0]));
    seen[8]  = longint'($signed(a12[73:37]));
    seen[9]  = longint'($signed(b0[34:0]));
    seen[10] = longint'($signed(b0[69:35]));
    seen[11] = longint'($signed(b1[34:0]));
    seen[12] = longint'($signed(b1[69:35]));
    seen[13] = longint'($signed(b2[34:0]));
    seen[14] = longint'($signed(b2[69:35]));
    for (int k = 0; k < 15; k++) begin
      if (seen[k] !== expected[k]) begin
        errors++;
        $display("MISMATCH case %0d %s: sum %0d is %0d, expected %0d", index, when, k, seen[k], expected[k]);
      end
    end
  endtask

  initial begin
    string path;
    longint value_i;
    longint value_q;
    longint value;

    running    = 1'b0;
    done_cycle = -1;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("TEST FAIL: no +vectors");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("TEST FAIL: cannot open %s", path);
      $finish;
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    while (!$feof(file)) begin
      count = 0;
      for (int k = 0; k < 6; k++) begin
        count += $fscanf(file, "%d", settings[k]);
      end
      if (count != 6) begin
        break;
      end

      // Grid of the bank in process, noise in the other bank
      for (int q = 0; q < 198; q++) begin
        logic [383:0] row [2];
        for (int k = 0; k < 16; k++) begin
          count = $fscanf(file, "%d %d", value_i, value_q);
          for (int b = 0; b < 2; b++) begin
            row[b][24*k +: 24] = (b == settings[3]) ? {value_q[11:0], value_i[11:0]} : 24'($urandom);
          end
        end
        g_bank[0].g_slot[0].u_sram.u_macro.mem[q] = row[0][127:0];
        g_bank[0].g_slot[1].u_sram.u_macro.mem[q] = row[0][255:128];
        g_bank[0].g_slot[2].u_sram.u_macro.mem[q] = row[0][383:256];
        g_bank[1].g_slot[0].u_sram.u_macro.mem[q] = row[1][127:0];
        g_bank[1].g_slot[1].u_sram.u_macro.mem[q] = row[1][255:128];
        g_bank[1].g_slot[2].u_sram.u_macro.mem[q] = row[1][383:256];
      end
      for (int q = 0; q < 198; q++) begin
        for (int k = 0; k < 16; k++) begin
          count = $fscanf(file, "%d", value);
          u_sram_dec.u_macro.mem[q][8*k +: 8] = value[7:0];
        end
      end

      // Channel table: this symbol's buffer from the vectors, noise in the other
      for (int r = 0; r < 264; r++) begin
        logic [383:0] words;
        int           base;
        count = $fscanf(file, "%d %d", value_i, value_q);
        for (int t = 0; t < 2; t++) begin
          logic [47:0] record;
          base   = 128 * t + 3 * (r / 8);
          record = (t == settings[4]) ? {24'($urandom), value_q[11:0], value_i[11:0]} : {$urandom, $urandom};
          words  = {u_sram_table.u_macro.mem[base + 2], u_sram_table.u_macro.mem[base + 1], u_sram_table.u_macro.mem[base]};
          words[48 * (r % 8) +: 48] = record;
          u_sram_table.u_macro.mem[base]     = words[127:0];
          u_sram_table.u_macro.mem[base + 1] = words[255:128];
          u_sram_table.u_macro.mem[base + 2] = words[383:256];
        end
      end
      for (int j = 0; j < 132; j++) begin
        count = $fscanf(file, "%d", value);
        pilot_store[settings[3]][j]     = value[1:0];
        pilot_store[1 - settings[3]][j] = 2'($urandom);
      end
      count = 0;
      for (int k = 0; k < 15; k++) begin
        count += $fscanf(file, "%d", expected[k]);
      end
      if (count != 15) begin
        $display("TEST FAIL: short vector file");
        $finish;
      end

      // Run one symbol
      @(posedge clk);
      modulation    <= settings[0][1:0];
      ptrs_spacing  <= settings[1][0];
      ptrs_offset   <= settings[2][3:0];
      bank          <= settings[3][0];
      table_buffer  <= settings[4][0];
      pilot_latency  = int'(settings[5]);
      config_bank   <= settings[3][0];
      config_table  <= settings[4][0];
      start         <= 1'b1;
      cycle_count   <= 0;
      running       <= 1'b1;
      done_cycle     = -1;
      @(posedge clk);
      start        <= 1'b0;
      modulation   <= 'x;
      ptrs_spacing <= 'x;
      ptrs_offset  <= 'x;
      bank         <= 1'bx;
      table_buffer <= 1'bx;
      while (cycle_count < CLOSE_CYCLES + 10) begin
        cycle_count <= cycle_count + 1;
        @(posedge clk);
      end
      running <= 1'b0;
      if (done_cycle < 0 || done_cycle >= CLOSE_CYCLES) begin
        $display("MISMATCH case %0d: done at cycle %0d, close at %0d", cases, done_cycle, CLOSE_CYCLES);
        errors++;
      end
      done_max = (done_cycle > done_max) ? done_cycle : done_max;
      compare(cases, "at close");

      // Sums hold until the next start, whatever the macros return
      for (int q = 0; q < 4; q++) begin
        u_sram_dec.u_macro.mem[q] = {$urandom, $urandom, $urandom, $urandom};
      end
      repeat (20) @(posedge clk);
      compare(cases, "after close");
      cases++;
    end

    $display("LANES %0d: cases %0d, done at cycle %0d after start (close at %0d)", LANES, cases, done_max, CLOSE_CYCLES);
    if (errors == 0 && cases > 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10000000;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
