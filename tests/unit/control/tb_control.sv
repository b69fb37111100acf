// ============================================================================
// tb_control.sv
// Writers and sequencer: framing, tables, admission, schedule
// ============================================================================

`timescale 1ns / 1ps

module tb_control;

  parameter int LANES = 2;

  localparam int GROUP_CYCLES = 48 / LANES;
  localparam int SOLVE_ONE    = 32;
  localparam int FACTOR_ONE   = 96;
  localparam int PASS_ONE     = 352;
  localparam int SOLVE_TWO    = PASS_ONE + 71 * GROUP_CYCLES;
  localparam int FACTOR_TWO   = SOLVE_TWO + 192;
  localparam int PASS_TWO     = SOLVE_TWO + 448;
  localparam int RELEASE      = PASS_TWO + 66 * GROUP_CYCLES;
  localparam int OCCUPANCY    = 137 * GROUP_CYCLES + 448;
  localparam int BEATS        = 1584;
  localparam int TABLE_BEATS  = 132;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         core_rst_n;

  logic [1:0]   config_mod = 2'd0;
  logic         config_spacing = 1'b0;
  logic [3:0]   config_offset = 4'd0;
  logic         config_loaded = 1'b0;

  logic         s_grid_tvalid = 1'b0;
  logic         s_grid_tready;
  logic [47:0]  s_grid_tdata = '0;
  logic [3:0]   s_grid_tuser = '0;
  logic         s_grid_tlast = 1'b0;
  logic         s_chan_tvalid = 1'b0;
  logic         s_chan_tready;
  logic [95:0]  s_chan_tdata = '0;
  logic         s_chan_tlast = 1'b0;

  logic         admit_first;
  logic         admit_last;
  logic         admit_bank;
  logic         admit_live;
  logic         frame_start;
  logic         frame_end;
  logic         frame_valid;
  logic         fill_spacing;
  logic [3:0]   fill_offset;
  logic         fill_table;
  logic         grid_write;
  logic         grid_write_bank;
  logic [7:0]   grid_write_address;
  logic [383:0] grid_write_data;
  logic         fit_read;
  logic [7:0]   fit_read_address;
  logic         fit_read_grant;
  logic [127:0] table_read_data;
  logic         pilot_read_bank = 1'b0;
  logic [7:0]   pilot_read_index = '0;
  logic [1:0]   pilot_read_value;
  logic         fit_done;
  logic [32:0]  fit_a0;
  logic [65:0]  fit_n0;
  logic [30:0]  fit_ap;
  logic [63:0]  fit_np;
  logic [30:0]  fit_am;
  logic [63:0]  fit_nm;

  logic         table_write;
  logic [7:0]   table_write_address;
  logic [127:0] table_write_data;
  logic         table_write_grant;
  logic         table_valid;
  logic         table_latest;
  logic         table_frame_error;
  logic [1:0]   table_claimed;

  logic         solver_start_pass_one;
  logic         solver_start_refit;
  logic         solver_done_refit = 1'b0;
  logic         solver_fallback = 1'b0;
  logic         factor_start;
  logic         factor_buffer;
  logic         pass_start;
  logic         pass_number;
  logic         pass_bank;
  logic         pass_factor_buffer;
  logic         pass_table;
  logic [1:0]   pass_mod;
  logic         refit_start;
  logic         refit_bank;
  logic         refit_table;
  logic [1:0]   refit_mod;
  logic         refit_spacing;
  logic [3:0]   refit_offset;
  logic         symbol_done = 1'b0;
  logic         enable_group;
  logic         enable_refit;
  logic         enable_solver;
  logic         enable_factor;
  logic         status_busy;
  logic         status_last_fallback;
  logic [7:0]   status_grid_errors;
  logic [7:0]   status_table_errors;
  logic [7:0]   status_dropped;
  logic [7:0]   status_fallbacks;
  logic [15:0]  status_symbols;

  always #0.5 clk = ~clk;

  pnc_reset_sync u_rst_sync_core (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  pnc_grid_writer u_grid_writer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .s_grid_tvalid      (s_grid_tvalid),
    .s_grid_tready      (s_grid_tready),
    .s_grid_tdata       (s_grid_tdata),
    .s_grid_tuser       (s_grid_tuser),
    .s_grid_tlast       (s_grid_tlast),
    .admit_first        (admit_first),
    .admit_last         (admit_last),
    .admit_bank         (admit_bank),
    .admit_live         (admit_live),
    .frame_start        (frame_start),
    .frame_end          (frame_end),
    .frame_valid        (frame_valid),
    .fill_spacing       (fill_spacing),
    .fill_offset        (fill_offset),
    .fill_table         (fill_table),
    .grid_write         (grid_write),
    .grid_write_bank    (grid_write_bank),
    .grid_write_address (grid_write_address),
    .grid_write_data    (grid_write_data),
    .fit_read           (fit_read),
    .fit_read_address   (fit_read_address),
    .fit_read_grant     (fit_read_grant),
    .table_read_data    (table_read_data),
    .pilot_read_bank    (pilot_read_bank),
    .pilot_read_index   (pilot_read_index),
    .pilot_read_value   (pilot_read_value),
    .fit_done           (fit_done),
    .fit_a0             (fit_a0),
    .fit_n0             (fit_n0),
    .fit_ap             (fit_ap),
    .fit_np             (fit_np),
    .fit_am             (fit_am),
    .fit_nm             (fit_nm)
  );

  pnc_table_writer u_table_writer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .s_chan_tvalid       (s_chan_tvalid),
    .s_chan_tready       (s_chan_tready),
    .s_chan_tdata        (s_chan_tdata),
    .s_chan_tlast        (s_chan_tlast),
    .config_loaded       (config_loaded),
    .table_claimed       (table_claimed),
    .table_write         (table_write),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .table_write_grant   (table_write_grant),
    .table_valid         (table_valid),
    .table_latest        (table_latest),
    .frame_error         (table_frame_error)
  );

  pnc_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .config_mod            (config_mod),
    .config_spacing        (config_spacing),
    .config_offset         (config_offset),
    .config_loaded         (config_loaded),
    .admit_first           (admit_first),
    .admit_last            (admit_last),
    .admit_bank            (admit_bank),
    .admit_live            (admit_live),
    .frame_start           (frame_start),
    .frame_end             (frame_end),
    .frame_valid           (frame_valid),
    .fit_done              (fit_done),
    .fill_spacing          (fill_spacing),
    .fill_offset           (fill_offset),
    .fill_table            (fill_table),
    .table_valid           (table_valid),
    .table_latest          (table_latest),
    .table_frame_error     (table_frame_error),
    .table_claimed         (table_claimed),
    .solver_start_pass_one (solver_start_pass_one),
    .solver_start_refit    (solver_start_refit),
    .solver_done_refit     (solver_done_refit),
    .solver_fallback       (solver_fallback),
    .factor_start          (factor_start),
    .factor_buffer         (factor_buffer),
    .pass_start            (pass_start),
    .pass_number           (pass_number),
    .pass_bank             (pass_bank),
    .pass_factor_buffer    (pass_factor_buffer),
    .pass_table            (pass_table),
    .pass_mod              (pass_mod),
    .refit_start           (refit_start),
    .refit_bank            (refit_bank),
    .refit_table           (refit_table),
    .refit_mod             (refit_mod),
    .refit_spacing         (refit_spacing),
    .refit_offset          (refit_offset),
    .symbol_done           (symbol_done),
    .enable_group          (enable_group),
    .enable_refit          (enable_refit),
    .enable_solver         (enable_solver),
    .enable_factor         (enable_factor),
    .status_busy           (status_busy),
    .status_last_fallback  (status_last_fallback),
    .status_grid_errors    (status_grid_errors),
    .status_table_errors   (status_table_errors),
    .status_dropped        (status_dropped),
    .status_fallbacks      (status_fallbacks),
    .status_symbols        (status_symbols)
  );

  // Table macro with the fixed slots of the stager and refit taken away
  logic [63:0] cycle = 0;
  logic        slot_busy;
  logic        slots_on = 1'b1;
  logic [4:0]  slot_phase;

  assign slot_phase        = 5'(cycle % 24);
  assign slot_busy         = slots_on & (slot_phase == 0 || slot_phase == 1 || slot_phase == 12 || slot_phase == 13);
  assign fit_read_grant    = fit_read & ~slot_busy;
  assign table_write_grant = table_write & ~slot_busy & ~fit_read;

  pnc_sram u_table (
    .clk       (clk),
    .test_mode (1'b0),
    .req       (fit_read_grant | table_write_grant),
    .write     (table_write_grant),
    .addr      (fit_read_grant ? fit_read_address : table_write_address),
    .wdata     (table_write_data),
    .rdata     (table_read_data)
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Reference state
  // ==========================================================================

  int          errors = 0;

  logic [47:0] bank_data [2][BEATS];
  logic [3:0]  bank_user [2][BEATS];
  logic [1:0]  bank_mod [2];
  logic        bank_spacing [2];
  logic [3:0]  bank_offset [2];
  logic        bank_table [2];
  logic [63:0] bank_t0 [2];

  logic [23:0] table_h [2][264];
  logic [47:0] table_record [2][264];
  logic [47:0] incoming_record [264];
  logic        model_valid = 1'b0;
  logic        model_latest = 1'b0;
  logic        model_target = 1'b0;

  int          beat_index = 0;
  logic        current_bank = 1'b0;
  logic        current_live = 1'b0;
  int          table_beat = 0;
  logic [63:0] last_t0 = 0;
  logic [63:0] first_beat_cycle;
  logic [63:0] table_first_cycle;
  int          scheduled = 0;
  int          t0_count [2] = '{0, 0};
  logic        windows_bank [2];
  logic        check_windows = 1'b0;
  logic        armed = 1'b0;
  int          fits_checked = 0;
  int          rows_written = 0;
  int          solver_one_pulses = 0;
  int          solver_two_pulses = 0;
  int          factor_pulses = 0;
  int          pass_pulses = 0;
  int          refit_pulses = 0;

  task automatic fail(input string what);
    $display("FAIL %s at cycle %0d", what, cycle);
    errors++;
  endtask

  task automatic expect_value(input string what, input longint seen, input longint expected);
    if (seen != expected) begin
      $display("FAIL %s: %0d, expected %0d at cycle %0d", what, seen, expected, cycle);
      errors++;
    end
  endtask

  task automatic wait_cycle(input longint target);
    while (cycle < target) begin
      @(negedge clk);
    end
    if (cycle != target) begin
      fail($sformatf("checker late for cycle %0d", target));
    end
  endtask

  // ==========================================================================
  // Monitor
  // ==========================================================================

  always @(negedge clk) begin
    if (core_rst_n) begin

      // Grid frames
      if (frame_start) begin
        beat_index       = 0;
        current_bank     = admit_bank;
        current_live     = admit_live;
        first_beat_cycle = cycle;
        if (admit_live) begin
          if (u_sequencer.bank_claimed[admit_bank]) begin
            fail("first beat into a claimed bank");
          end
          bank_mod[admit_bank]     = config_mod;
          bank_spacing[admit_bank] = config_spacing;
          bank_offset[admit_bank]  = config_offset;
          bank_table[admit_bank]   = model_latest;
          if (!model_valid) begin
            fail("symbol live without a table");
          end
        end
      end
      if (s_grid_tvalid && s_grid_tready) begin
        if (beat_index < BEATS) begin
          bank_data[current_bank][beat_index] = s_grid_tdata;
          bank_user[current_bank][beat_index] = s_grid_tuser;
        end
        if (beat_index == BEATS - 1 && current_live && armed && cycle < last_t0 + OCCUPANCY) begin
          fail("last beat inside the occupancy of the previous symbol");
        end
        beat_index++;
      end
      if (frame_end && frame_valid && current_live) begin
        bank_t0[current_bank] = cycle;
        last_t0               = cycle;
        armed                 = 1'b1;
        scheduled++;
        t0_count[current_bank]++;
        windows_bank[current_bank] = check_windows;
      end

      // Row writes
      if (grid_write) begin
        logic [383:0] expected_row;
        for (int k = 0; k < 8; k++) begin
          expected_row[48*k +: 48] = bank_data[grid_write_bank][8*grid_write_address + k];
        end
        if (grid_write_data !== expected_row) begin
          fail($sformatf("row %0d of bank %0d", grid_write_address, grid_write_bank));
        end
        rows_written++;
      end

      // Table frames, following the buffer rules independently
      if (s_chan_tvalid && s_chan_tready) begin
        if (table_beat == 0) begin
          model_target      = model_valid ? ~model_latest : 1'b0;
          table_first_cycle = cycle;
          for (int b = 0; b < 2; b++) begin
            if (u_sequencer.bank_claimed[b] && u_sequencer.bank_table[b] == model_target) begin
              fail("table frame started into a claimed buffer");
            end
          end
          if (model_valid && model_target == model_latest) begin
            fail("table frame started into the latest table");
          end
        end
        incoming_record[2*table_beat]     = s_chan_tdata[47:0];
        incoming_record[2*table_beat + 1] = s_chan_tdata[95:48];
        if (s_chan_tlast || table_beat == TABLE_BEATS - 1) begin
          if (s_chan_tlast && table_beat == TABLE_BEATS - 1) begin
            for (int r = 0; r < 264; r++) begin
              table_record[model_target][r] = incoming_record[r];
              table_h[model_target][r]      = incoming_record[r][23:0];
            end
            model_valid  = 1'b1;
            model_latest = model_target;
          end
          table_beat = 0;
        end else begin
          table_beat++;
        end
      end

      // Step pulses, counted
      solver_one_pulses += int'(solver_start_pass_one);
      solver_two_pulses += int'(solver_start_refit);
      factor_pulses     += int'(factor_start);
      pass_pulses       += int'(pass_start);
      refit_pulses      += int'(refit_start);
    end
  end

  // ==========================================================================
  // Schedule and fit checks of one symbol
  // ==========================================================================

  function automatic logic gate_enable(input int gate);
    case (gate)
      0:       return enable_solver;
      1:       return enable_factor;
      2:       return enable_group;
      default: return enable_refit;
    endcase
  endfunction

  task automatic check_window(input string name, input int gate, input longint t0,
                              input int open_at, input int close_at);
    wait_cycle(t0 + open_at - 1);
    expect_value({name, " closed before"}, gate_enable(gate), 0);
    wait_cycle(t0 + open_at);
    expect_value({name, " open"}, gate_enable(gate), 1);
    wait_cycle(t0 + close_at - 1);
    expect_value({name, " open to the end"}, gate_enable(gate), 1);
    wait_cycle(t0 + close_at);
    expect_value({name, " closed after"}, gate_enable(gate), 0);
  endtask

  task automatic check_timeline(input logic bank, input longint t0);
    logic        table_buffer;
    logic [1:0]  mod;
    logic        spacing;
    logic [3:0]  offset;
    table_buffer = bank_table[bank];
    mod          = bank_mod[bank];
    spacing      = bank_spacing[bank];
    offset       = bank_offset[bank];

    wait_cycle(t0 + SOLVE_ONE - 1);
    expect_value("solver start early", solver_start_pass_one, 0);
    wait_cycle(t0 + SOLVE_ONE);
    expect_value("solver start", solver_start_pass_one, 1);
    wait_cycle(t0 + FACTOR_ONE);
    expect_value("factor start one", factor_start, 1);
    expect_value("factor buffer one", factor_buffer, 0);
    wait_cycle(t0 + PASS_ONE - 2);
    expect_value("pass start early", pass_start, 0);
    wait_cycle(t0 + PASS_ONE - 1);
    expect_value("pass one start", pass_start, 1);
    expect_value("pass one number", pass_number, 0);
    expect_value("pass one bank", pass_bank, bank);
    expect_value("pass one factor buffer", pass_factor_buffer, 0);
    expect_value("pass one table", pass_table, table_buffer);
    expect_value("pass one mod", pass_mod, mod);
    wait_cycle(t0 + PASS_ONE);
    expect_value("pass start one cycle", pass_start, 0);
    expect_value("refit start", refit_start, 1);
    expect_value("refit bank", refit_bank, bank);
    expect_value("refit table", refit_table, table_buffer);
    expect_value("refit mod", refit_mod, mod);
    expect_value("refit spacing", refit_spacing, spacing);
    expect_value("refit offset", refit_offset, offset);
    wait_cycle(t0 + SOLVE_TWO);
    expect_value("refit solve start", solver_start_refit, 1);
    wait_cycle(t0 + FACTOR_TWO);
    expect_value("factor start two", factor_start, 1);
    expect_value("factor buffer two", factor_buffer, 1);
    wait_cycle(t0 + PASS_TWO - 1);
    expect_value("pass two start", pass_start, 1);
    expect_value("pass two number", pass_number, 1);
    expect_value("pass two bank", pass_bank, bank);
    expect_value("pass two factor buffer", pass_factor_buffer, 1);
    expect_value("pass two table", pass_table, table_buffer);
    wait_cycle(t0 + RELEASE - 1);
    expect_value("bank held to the release", u_sequencer.bank_claimed[bank], 1);
    wait_cycle(t0 + RELEASE);
    expect_value("bank released", u_sequencer.bank_claimed[bank], 0);
  endtask

  // One schedule checker, one fit checker and one gate checker for each
  // bank, started at its T0. The timelines of one bank never overlap.
  for (genvar b = 0; b < 2; b++) begin : g_checker
    int schedule_seen = 0;
    int fit_seen = 0;
    int window_seen = 0;

    always begin
      wait (t0_count[b] > schedule_seen);
      schedule_seen++;
      check_timeline(1'(b), bank_t0[b]);
    end

    always begin
      wait (t0_count[b] > fit_seen);
      fit_seen++;
      check_fit_of(1'(b), bank_t0[b]);
    end

    always begin
      wait (t0_count[b] > window_seen);
      window_seen++;
      if (windows_bank[b]) begin
        check_windows_of(bank_t0[b]);
      end
    end
  end

  task automatic check_fit_of(input logic bank, input longint t0);
    while (!fit_done) begin
      @(negedge clk);
    end
    if (cycle > t0 + SOLVE_ONE - 2) begin
      fail("fit closed late");
    end
    check_fit(bank, bank_table[bank], bank_spacing[bank], bank_offset[bank]);
    check_pilots(bank, bank_spacing[bank], bank_offset[bank]);
  endtask

  task automatic check_windows_of(input longint t0);
    fork
      check_window("solver window one", 0, t0, SOLVE_ONE, FACTOR_ONE + 4);
      check_window("factor window one", 1, t0, FACTOR_ONE, PASS_ONE + 4);
      check_window("group window one", 2, t0, PASS_ONE - 1, PASS_ONE + 72 * GROUP_CYCLES);
      check_window("refit window", 3, t0, PASS_ONE, SOLVE_TWO + 4);
      check_window("solver window two", 0, t0, SOLVE_TWO, FACTOR_TWO + 4);
      check_window("factor window two", 1, t0, FACTOR_TWO, PASS_TWO + 4);
      check_window("group window two", 2, t0, PASS_TWO - 1, PASS_TWO + 72 * GROUP_CYCLES);
    join
  endtask

  function automatic longint field(input logic [23:0] value, input int high);
    return high ? longint'(signed'(value[23:12])) : longint'(signed'(value[11:0]));
  endfunction

  task automatic check_fit(input logic bank, input logic table_buffer, input logic spacing,
                           input logic [3:0] offset);
    longint a0, n0_re, n0_im, ap, np_re, np_im, am, nm_re, nm_im;
    longint h_re, h_im, u_re, u_im, y_re, y_im, v_re, v_im, s_i, s_q;
    int     step;
    int     k;
    logic [1:0]  pilot;
    logic [23:0] re_at [12];

    a0 = 0; n0_re = 0; n0_im = 0; ap = 0; np_re = 0; np_im = 0; am = 0; nm_re = 0; nm_im = 0;
    step = spacing ? 4 : 2;
    for (int r = 0; r < 264; r += step) begin
      for (int i = 0; i < 12; i++) begin
        k = 12 * r + i;
        re_at[i] = bank_data[bank][k / 2][24*(k % 2) +: 24];
      end
      k     = 12 * r + offset;
      pilot = bank_user[bank][k / 2][2*(k % 2) +: 2];
      s_i   = pilot[0] ? -1 : 1;
      s_q   = pilot[1] ? -1 : 1;
      h_re  = field(table_h[table_buffer][r], 0);
      h_im  = field(table_h[table_buffer][r], 1);
      u_re  = s_i * h_re - s_q * h_im;
      u_im  = s_i * h_im + s_q * h_re;
      y_re  = field(re_at[offset], 0);
      y_im  = field(re_at[offset], 1);
      a0    += u_re * u_re + u_im * u_im;
      n0_re += u_re * y_re + u_im * y_im;
      n0_im += u_re * y_im - u_im * y_re;
      if (offset >= 1) begin
        v_re  = field(re_at[offset - 1], 0);
        v_im  = field(re_at[offset - 1], 1);
        ap    += v_re * v_re + v_im * v_im;
        np_re += v_re * y_re + v_im * y_im;
        np_im += v_re * y_im - v_im * y_re;
      end
      if (offset <= 10) begin
        v_re  = field(re_at[offset + 1], 0);
        v_im  = field(re_at[offset + 1], 1);
        am    += v_re * v_re + v_im * v_im;
        nm_re += v_re * y_re + v_im * y_im;
        nm_im += v_re * y_im - v_im * y_re;
      end
    end
    expect_value("fit A0", longint'(fit_a0), a0);
    expect_value("fit N0 re", longint'(signed'(fit_n0[32:0])), n0_re);
    expect_value("fit N0 im", longint'(signed'(fit_n0[65:33])), n0_im);
    expect_value("fit Ap", longint'(fit_ap), ap);
    expect_value("fit Np re", longint'(signed'(fit_np[31:0])), np_re);
    expect_value("fit Np im", longint'(signed'(fit_np[63:32])), np_im);
    expect_value("fit Am", longint'(fit_am), am);
    expect_value("fit Nm re", longint'(signed'(fit_nm[31:0])), nm_re);
    expect_value("fit Nm im", longint'(signed'(fit_nm[63:32])), nm_im);
    fits_checked++;
  endtask

  task automatic check_pilots(input logic bank, input logic spacing, input logic [3:0] offset);
    int step;
    int k;
    step = spacing ? 4 : 2;
    for (int j = 0; j < 264 / step; j++) begin
      @(posedge clk);
      #0.1;
      pilot_read_bank  = bank;
      pilot_read_index = 8'(j);
      @(posedge clk);
      @(negedge clk);
      k = 12 * step * j + offset;
      expect_value($sformatf("pilot %0d", j), pilot_read_value, bank_user[bank][k / 2][2*(k % 2) +: 2]);
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Beats of one grid frame, with no tlast for last_at = -1. Drivers change
  // inputs just after a rising edge, monitors sample at the falling edge.
  task automatic send_grid(input int count, input int last_at, input int percent);
    @(posedge clk);
    #0.1;
    for (int beat = 0; beat < count; beat++) begin
      while (percent < 100 && $urandom_range(99) >= percent) begin
        s_grid_tvalid = 1'b0;
        @(posedge clk);
        #0.1;
      end
      s_grid_tvalid = 1'b1;
      s_grid_tdata  = {$urandom, $urandom};
      s_grid_tuser  = 4'($urandom);
      s_grid_tlast  = (beat == last_at);
      forever begin
        @(negedge clk);
        if (s_grid_tready) begin
          break;
        end
      end
      @(posedge clk);
      #0.1;
    end
    s_grid_tvalid = 1'b0;
    s_grid_tlast  = 1'b0;
  endtask

  task automatic send_table(input int count, input int last_at, input int percent);
    @(posedge clk);
    #0.1;
    for (int beat = 0; beat < count; beat++) begin
      while (percent < 100 && $urandom_range(99) >= percent) begin
        s_chan_tvalid = 1'b0;
        @(posedge clk);
        #0.1;
      end
      s_chan_tvalid = 1'b1;
      s_chan_tdata  = {$urandom, $urandom, $urandom};
      s_chan_tlast  = (beat == last_at);
      forever begin
        @(negedge clk);
        if (s_chan_tready) begin
          break;
        end
      end
      @(posedge clk);
      #0.1;
    end
    s_chan_tvalid = 1'b0;
    s_chan_tlast  = 1'b0;
  endtask

  task automatic symbol(input int percent);
    send_grid(BEATS, BEATS - 1, percent);
  endtask

  task automatic set_config(input logic [1:0] mod, input logic spacing, input logic [3:0] offset);
    config_mod     = mod;
    config_spacing = spacing;
    config_offset  = offset;
  endtask

  // Table macro against the model, after the writes have drained
  task automatic check_table_macro(input logic buffer);
    logic [383:0] words;
    repeat (8) @(posedge clk);
    for (int u = 0; u < 33; u++) begin
      words = {u_table.u_macro.mem[128*buffer + 3*u + 2],
               u_table.u_macro.mem[128*buffer + 3*u + 1],
               u_table.u_macro.mem[128*buffer + 3*u]};
      for (int j = 0; j < 8; j++) begin
        if (words[48*j +: 48] !== table_record[buffer][8*u + j]) begin
          fail($sformatf("table %0d record %0d", buffer, 8*u + j));
        end
      end
    end
  endtask

  task automatic pulse_solver(input logic done_refit, input logic fallback);
    @(posedge clk);
    #0.1;
    solver_done_refit = done_refit;
    solver_fallback   = fallback;
    @(posedge clk);
    #0.1;
    solver_done_refit = 1'b0;
    solver_fallback   = 1'b0;
    @(negedge clk);
  endtask

  task automatic wait_idle();
    while (status_busy) begin
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  task automatic core_reset();
    @(posedge clk);
    #0.1;
    rst_n         = 1'b0;
    config_loaded = 1'b0;
    repeat (32) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    model_valid  = 1'b0;
    model_latest = 1'b0;
    table_beat   = 0;
    armed        = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [7:0]  errors_before;
  int          base;
  longint      t0_first;
  longint      t0_second;
  longint      cycle_mark;

  initial begin
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    // Streams held until the configuration is loaded
    s_grid_tvalid = 1'b1;
    s_chan_tvalid = 1'b1;
    repeat (50) begin
      @(negedge clk);
      if (s_grid_tready || s_chan_tready) begin
        fail("tready before the configuration was loaded");
      end
    end
    s_grid_tvalid = 1'b0;
    s_chan_tvalid = 1'b0;
    set_config(2'd1, 1'b0, 4'd5);
    config_loaded = 1'b1;

    // No complete table: the symbol is taken, dropped and counted
    symbol(100);
    repeat (4) @(negedge clk);
    expect_value("symbols dropped", status_dropped, 1);
    expect_value("scheduled without a table", scheduled, 0);
    expect_value("rows of a dropped symbol", rows_written, 0);

    // First table, then an isolated symbol with its gate windows
    send_table(TABLE_BEATS, TABLE_BEATS - 1, 60);
    check_table_macro(1'b0);
    expect_value("table valid", table_valid, 1);
    expect_value("table latest", table_latest, 0);
    check_windows = 1'b1;
    symbol(70);
    check_windows = 1'b0;
    wait_idle();
    expect_value("rows of one symbol", rows_written, 198);

    // Framing errors: short, long without tlast, then a good frame
    errors_before = status_grid_errors;
    send_grid(100, 99, 100);
    send_grid(BEATS, -1, 100);
    repeat (4) @(negedge clk);
    expect_value("grid frame errors", status_grid_errors, errors_before + 2);
    set_config(2'd3, 1'b1, 4'd11);
    symbol(100);
    wait_idle();

    // Back to back at full rate: last beats one occupancy apart, first beats held for the bank
    set_config(2'd2, 1'b0, 4'd0);
    fork
      begin
        symbol(100);
        t0_first = last_t0;
        set_config(2'd0, 1'b1, 4'd6);
        symbol(100);
        t0_second = last_t0;
        expect_value("symbol spacing", t0_second - t0_first, OCCUPANCY);
        set_config(2'd1, 1'b0, 4'd9);
        symbol(100);
        expect_value("third symbol first beat", first_beat_cycle, t0_first + RELEASE);
        expect_value("third symbol spacing", last_t0 - t0_second, OCCUPANCY);
      end
    join
    wait_idle();

    // Latest complete table protected, claimed buffer protected: symbol A claims
    // table 0, table 1 completes during A, the next table waits for A's release
    base = scheduled;
    fork
      symbol(100);
      begin
        wait (beat_index > 200);
        send_table(TABLE_BEATS, TABLE_BEATS - 1, 100);
        check_table_macro(1'b1);
        expect_value("second table latest", table_latest, 1);
        send_table(TABLE_BEATS, TABLE_BEATS - 1, 100);
      end
      begin
        wait (scheduled == base + 1);
        cycle_mark = last_t0;
        wait (table_beat == 1);
        expect_value("third table held until the release", table_first_cycle, cycle_mark + RELEASE);
      end
      begin
        wait (scheduled == base + 1);
        set_config(2'd2, 1'b1, 4'd3);
        symbol(100);
      end
    join
    check_table_macro(1'b0);
    wait_idle();

    // Table and first beat in the same cycle: the symbol takes the older table,
    // and the table after it waits for the symbol's release
    send_table(TABLE_BEATS - 1, -1, 100);
    s_chan_tdata = {$urandom, $urandom, $urandom};
    s_chan_tlast = 1'b1;
    s_grid_tdata = {$urandom, $urandom};
    forever begin
      @(posedge clk);
      #0.1;
      if (s_chan_tready && s_grid_tready) begin
        break;
      end
    end
    s_chan_tvalid = 1'b1;
    s_grid_tvalid = 1'b1;
    @(posedge clk);
    #0.1;
    s_chan_tvalid = 1'b0;
    s_chan_tlast  = 1'b0;
    s_grid_tvalid = 1'b0;
    base = scheduled;
    fork
      send_grid(BEATS - 1, BEATS - 2, 100);
      begin
        repeat (20) @(posedge clk);
        #0.1;
        send_table(TABLE_BEATS, TABLE_BEATS - 1, 100);
      end
      begin
        wait (scheduled == base + 1);
        cycle_mark = last_t0;
        wait (table_beat == 1);
        expect_value("table after a same-cycle claim held", table_first_cycle, cycle_mark + RELEASE);
      end
    join
    wait_idle();

    // Invalid table frames leave the latest table as it was
    errors_before = status_table_errors;
    send_table(50, 49, 100);
    send_table(TABLE_BEATS, -1, 100);
    repeat (4) @(negedge clk);
    expect_value("table frame errors", status_table_errors, errors_before + 2);
    symbol(100);
    wait_idle();

    // Every PTRS offset at both spacings, back to back, with the fixed slots on
    for (int spacing = 0; spacing < 2; spacing++) begin
      for (int offset = 0; offset < 12; offset++) begin
        set_config(2'(offset), 1'(spacing), 4'(offset));
        symbol(offset < 6 ? 100 : 40);
      end
    end
    wait_idle();

    // Core reset mid-symbol: tready drops with the reset, the resumed tail is dropped
    fork
      send_grid(700, -1, 100);
    join
    core_reset();
    expect_value("errors cleared by reset", status_grid_errors, 0);
    config_loaded = 1'b1;
    send_grid(BEATS - 700, BEATS - 701, 100);
    repeat (4) @(negedge clk);
    expect_value("resumed tail counted", status_grid_errors, 1);
    expect_value("resumed tail without a table", status_dropped, 1);
    send_table(TABLE_BEATS, TABLE_BEATS - 1, 100);
    set_config(2'd3, 1'b0, 4'd2);
    symbol(100);
    wait_idle();

    // Status counters: a pass-one fallback alone still marks the symbol
    errors_before = status_fallbacks;
    pulse_solver(1'b0, 1'b1);
    pulse_solver(1'b1, 1'b0);
    expect_value("fallbacks", status_fallbacks, errors_before + 1);
    expect_value("last fallback from pass one", status_last_fallback, 1);
    symbol(100);
    wait_idle();
    pulse_solver(1'b1, 1'b0);
    expect_value("last fallback of a clean symbol", status_last_fallback, 0);
    pulse_solver(1'b1, 1'b1);
    expect_value("last fallback from the refit", status_last_fallback, 1);
    repeat (3) begin
      @(posedge clk);
      #0.1;
      symbol_done = 1'b1;
      @(posedge clk);
      #0.1;
      symbol_done = 1'b0;
    end
    @(negedge clk);
    expect_value("symbols", status_symbols, 3);

    // Totals
    expect_value("solver pass-one starts", solver_one_pulses, scheduled);
    expect_value("refit solve starts", solver_two_pulses, scheduled);
    expect_value("factor starts", factor_pulses, 2 * scheduled);
    expect_value("pass starts", pass_pulses, 2 * scheduled);
    expect_value("refit starts", refit_pulses, scheduled);
    expect_value("fits checked", fits_checked, scheduled);
    $display("symbols scheduled %0d, fits checked %0d, rows %0d", scheduled, fits_checked, rows_written);
    if (errors == 0) begin
      $display("PASS tb_control, LANES = %0d", LANES);
    end else begin
      $display("FAIL tb_control: %0d errors", errors);
    end
    $finish;
  end

  // Pulses in and out of reset. The writers' ready flops fall at the first
  // edge in reset; pnc_top gates the ports with rst_n before that edge.
  logic reset_at_edge;

  always @(posedge clk) begin
    reset_at_edge <= !core_rst_n;
  end

  always @(negedge clk) begin
    if (!core_rst_n && reset_at_edge && (s_grid_tready || s_chan_tready)) begin
      fail("tready in reset");
    end
  end

  initial begin
    #20ms;
    $display("FAIL tb_control: watchdog");
    $finish;
  end

endmodule
