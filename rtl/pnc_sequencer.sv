// ============================================================================
// pnc_sequencer.sv
// Symbol admission, fixed schedule and status counters
// ============================================================================

module pnc_sequencer #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // Core configuration
  input  logic [1:0]  config_mod,
  input  logic        config_spacing,
  input  logic [3:0]  config_offset,
  input  logic        config_loaded,

  // Grid writer
  output logic        admit_first,
  output logic        admit_last,
  output logic        admit_bank,
  output logic        admit_live,
  input  logic        frame_start,
  input  logic        frame_end,
  input  logic        frame_valid,
  input  logic        fit_done,
  output logic        fill_spacing,
  output logic [3:0]  fill_offset,
  output logic        fill_table,

  // Table writer
  input  logic        table_valid,
  input  logic        table_latest,
  input  logic        table_frame_error,
  output logic [1:0]  table_claimed,

  // Tap solver
  output logic        solver_start_pass_one,
  output logic        solver_start_refit,
  input  logic        solver_done_refit,
  input  logic        solver_fallback,

  // Factor unit
  output logic        factor_start,
  output logic        factor_buffer,

  // Group stager, lanes and output reorder
  output logic        pass_start,
  output logic        pass_number,
  output logic        pass_bank,
  output logic        pass_factor_buffer,
  output logic        pass_table,
  output logic [1:0]  pass_mod,

  // Refit
  output logic        refit_start,
  output logic        refit_bank,
  output logic        refit_table,
  output logic [1:0]  refit_mod,
  output logic        refit_spacing,
  output logic [3:0]  refit_offset,

  // Soft symbol output
  input  logic        symbol_done,

  // Coarse clock gate enables
  output logic        enable_group,
  output logic        enable_refit,
  output logic        enable_solver,
  output logic        enable_factor,

  // Status
  output logic        status_busy,
  output logic        status_last_fallback,
  output logic [7:0]  status_grid_errors,
  output logic [7:0]  status_table_errors,
  output logic [7:0]  status_dropped,
  output logic [7:0]  status_fallbacks,
  output logic [15:0] status_symbols
);

  // ==========================================================================
  // Schedule, in cycles after the last beat of a symbol
  // ==========================================================================

  localparam int GROUP_CYCLES   = 48 / LANES;
  localparam int SOLVE_ONE      = 32;
  localparam int FACTOR_ONE     = 96;
  localparam int PASS_ONE       = 352;
  localparam int SOLVE_TWO      = PASS_ONE + 71 * GROUP_CYCLES;
  localparam int FACTOR_TWO     = SOLVE_TWO + 192;
  localparam int PASS_TWO       = SOLVE_TWO + 448;
  localparam int RELEASE        = PASS_TWO + 66 * GROUP_CYCLES;
  localparam int OCCUPANCY      = PASS_TWO - PASS_ONE + 66 * GROUP_CYCLES;

  // Gate windows close a few cycles after each step's deadline, so that
  // the unit's own done pulse and last register updates still see edges
  localparam int GATE_MARGIN    = 4;
  localparam int PASS_WINDOW    = 72 * GROUP_CYCLES;

  // The timeline runs on past the release until the last output beat has
  // left. The bank can't be scheduled again before that, because it must
  // first be filled with a whole symbol.
  localparam int TIMELINE_END   = PASS_TWO + PASS_WINDOW;

  localparam int TIMER_WIDTH    = 13;

  typedef logic [TIMER_WIDTH-1:0] timer_t;

  // ==========================================================================
  // Bank ownership
  // ==========================================================================

  logic [1:0] bank_claimed;
  logic [1:0] bank_running;
  logic [1:0] held_running;
  timer_t     bank_timer [2];
  timer_t     held_timer [2];
  logic       scheduled;
  logic [1:0] bank_table;
  logic [1:0] set_mod [2];
  logic [1:0] set_spacing;
  logic [3:0] set_offset [2];
  logic [1:0] bank_free;
  logic [1:0] bank_release;
  logic [1:0] bank_drop;
  logic       filling_bank;
  logic       filling_live;
  logic       last_bank;
  logic       claim;
  logic       symbol_scheduled;

  function automatic logic at_offset(input logic running, input timer_t timer, input int offset);
    return running & (timer == timer_t'(offset - 1));
  endfunction

  // A bank is freed at its release offset, or at once when its frame is dropped
  for (genvar b = 0; b < 2; b++) begin : g_release
    assign bank_release[b] = at_offset(bank_running[b], bank_timer[b], RELEASE);
    assign bank_drop[b]    = frame_end & ~frame_start & ~frame_valid & filling_live & (filling_bank == b);
    assign bank_free[b]    = ~bank_claimed[b] | bank_release[b];
  end

  // Prefer the bank not used last, so that both banks see traffic
  assign admit_bank       = bank_claimed[~last_bank] ? last_bank : ~last_bank;

  // A drop in this cycle is left out, so that the grid port doesn't reach
  // the writer's ready through here. The writer covers a live drop itself.
  assign admit_first      = config_loaded & (|bank_free);
  assign admit_live       = table_valid;
  assign claim            = frame_start & admit_live & ~frame_end;
  assign symbol_scheduled = frame_end & frame_valid & filling_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_claimed <= 2'b00;
      filling_bank <= 1'b0;
      filling_live <= 1'b0;
      last_bank    <= 1'b1;
    end else begin
      if (frame_start) begin
        filling_bank <= admit_bank;
        filling_live <= admit_live;
      end
      if (claim) begin
        last_bank <= admit_bank;
      end
      for (int b = 0; b < 2; b++) begin
        if (claim && admit_bank == b[0]) begin
          bank_claimed[b] <= 1'b1;
        end else if (bank_drop[b] || bank_release[b]) begin
          bank_claimed[b] <= 1'b0;
        end
      end
    end
  end

  // Timelines start one cycle behind the port, from the held count and the
  // registered start. A last beat is never a first beat, so the filling bank
  // still names the timeline that starts.
  for (genvar b = 0; b < 2; b++) begin : g_timeline
    logic start;

    assign start           = scheduled & (filling_bank == b);
    assign bank_running[b] = held_running[b] | start;
    assign bank_timer[b]   = start ? timer_t'(1) : held_timer[b];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scheduled <= 1'b0;
    end else begin
      scheduled <= symbol_scheduled;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        held_running[b] <= 1'b0;
        held_timer[b]   <= '0;
      end else begin
        held_running[b] <= bank_running[b] & ~at_offset(bank_running[b], bank_timer[b], TIMELINE_END);
        if (bank_running[b]) begin
          held_timer[b] <= bank_timer[b] + timer_t'(1);
        end else begin
          held_timer[b] <= bank_timer[b];
        end
      end
    end
  end

  // Configuration set and table claimed at the first beat
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        set_mod[b]     <= 2'd0;
        set_spacing[b] <= 1'b0;
        set_offset[b]  <= 4'd0;
        bank_table[b]  <= 1'b0;
      end else if (claim && admit_bank == b[0]) begin
        set_mod[b]     <= config_mod;
        set_spacing[b] <= config_spacing;
        set_offset[b]  <= config_offset;
        bank_table[b]  <= table_latest;
      end
    end
  end

  assign fill_spacing = set_spacing[filling_bank];
  assign fill_offset  = set_offset[filling_bank];
  assign fill_table   = bank_table[filling_bank];

  // Claims as they stand now. The table writer applies them behind its
  // ready flop, so the grid port doesn't reach it through here.
  always_comb begin
    table_claimed = 2'b00;
    for (int b = 0; b < 2; b++) begin
      if (bank_claimed[b]) begin
        table_claimed[bank_table[b]] = 1'b1;
      end
    end
  end

  // Last beats at least one lane occupancy apart
  timer_t occupancy_timer;
  timer_t held_occupancy;

  assign occupancy_timer = scheduled ? timer_t'(1) : held_occupancy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_occupancy <= timer_t'(OCCUPANCY);
    end else if (occupancy_timer != timer_t'(OCCUPANCY)) begin
      held_occupancy <= occupancy_timer + timer_t'(1);
    end else begin
      held_occupancy <= occupancy_timer;
    end
  end

  assign admit_last = (occupancy_timer >= timer_t'(OCCUPANCY - 1));

  // ==========================================================================
  // Step starts
  // ==========================================================================

  logic [1:0] hit_solve_one;
  logic [1:0] hit_factor_one;
  logic [1:0] hit_pass_one;
  logic [1:0] hit_solve_two;
  logic [1:0] hit_factor_two;
  logic [1:0] hit_stage_one;
  logic [1:0] hit_stage_two;

  for (genvar b = 0; b < 2; b++) begin : g_hit
    assign hit_solve_one[b]  = at_offset(bank_running[b], bank_timer[b], SOLVE_ONE);
    assign hit_factor_one[b] = at_offset(bank_running[b], bank_timer[b], FACTOR_ONE);
    assign hit_pass_one[b]   = at_offset(bank_running[b], bank_timer[b], PASS_ONE);
    assign hit_solve_two[b]  = at_offset(bank_running[b], bank_timer[b], SOLVE_TWO);
    assign hit_factor_two[b] = at_offset(bank_running[b], bank_timer[b], FACTOR_TWO);
    assign hit_stage_one[b]  = at_offset(bank_running[b], bank_timer[b], PASS_ONE - 1);
    assign hit_stage_two[b]  = at_offset(bank_running[b], bank_timer[b], PASS_TWO - 1);
  end

  // The stager takes its pulse one cycle before period 0, so that its
  // registered row request is already up in cycle 0. Two timelines never
  // reach the same step together.
  logic pass_hit_bank;
  logic refit_hit_bank;

  assign pass_hit_bank  = hit_stage_one[1] | hit_stage_two[1];
  assign refit_hit_bank = hit_pass_one[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solver_start_pass_one <= 1'b0;
      solver_start_refit    <= 1'b0;
      factor_start          <= 1'b0;
      pass_start            <= 1'b0;
      refit_start           <= 1'b0;
    end else begin
      solver_start_pass_one <= |hit_solve_one;
      solver_start_refit    <= |hit_solve_two;
      factor_start          <= (|hit_factor_one) | (|hit_factor_two);
      pass_start            <= (|hit_stage_one) | (|hit_stage_two);
      refit_start           <= |hit_pass_one;
    end
  end

  // Selects held from each start to the next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factor_buffer <= 1'b0;
      pass_number   <= 1'b0;
      pass_bank     <= 1'b0;
      pass_table    <= 1'b0;
      pass_mod      <= 2'd0;
      refit_bank    <= 1'b0;
      refit_table   <= 1'b0;
      refit_mod     <= 2'd0;
      refit_spacing <= 1'b0;
      refit_offset  <= 4'd0;
    end else begin
      if ((|hit_factor_one) || (|hit_factor_two)) begin
        factor_buffer <= |hit_factor_two;
      end
      if ((|hit_stage_one) || (|hit_stage_two)) begin
        pass_number <= |hit_stage_two;
        pass_bank   <= pass_hit_bank;
        pass_table  <= bank_table[pass_hit_bank];
        pass_mod    <= set_mod[pass_hit_bank];
      end
      if (|hit_pass_one) begin
        refit_bank    <= refit_hit_bank;
        refit_table   <= bank_table[refit_hit_bank];
        refit_mod     <= set_mod[refit_hit_bank];
        refit_spacing <= set_spacing[refit_hit_bank];
        refit_offset  <= set_offset[refit_hit_bank];
      end
    end
  end

  // Pass one uses factor buffer 0 and pass two buffer 1, so the next
  // symbol's pass-one factors never touch the set that pass two reads
  assign pass_factor_buffer = pass_number;

  // ==========================================================================
  // Clock gate windows
  // ==========================================================================

  logic [1:0] window_group;
  logic [1:0] window_refit;
  logic [1:0] window_solver;
  logic [1:0] window_factor;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        window_group[b]  <= 1'b0;
        window_refit[b]  <= 1'b0;
        window_solver[b] <= 1'b0;
        window_factor[b] <= 1'b0;
      end else begin
        if (hit_stage_one[b] || hit_stage_two[b]) begin
          window_group[b] <= 1'b1;
        end else if (at_offset(bank_running[b], bank_timer[b], PASS_ONE + PASS_WINDOW) ||
                     at_offset(bank_running[b], bank_timer[b], PASS_TWO + PASS_WINDOW)) begin
          window_group[b] <= 1'b0;
        end
        if (hit_pass_one[b]) begin
          window_refit[b] <= 1'b1;
        end else if (at_offset(bank_running[b], bank_timer[b], SOLVE_TWO + GATE_MARGIN)) begin
          window_refit[b] <= 1'b0;
        end
        if (hit_solve_one[b] || hit_solve_two[b]) begin
          window_solver[b] <= 1'b1;
        end else if (at_offset(bank_running[b], bank_timer[b], FACTOR_ONE + GATE_MARGIN) ||
                     at_offset(bank_running[b], bank_timer[b], FACTOR_TWO + GATE_MARGIN)) begin
          window_solver[b] <= 1'b0;
        end
        if (hit_factor_one[b] || hit_factor_two[b]) begin
          window_factor[b] <= 1'b1;
        end else if (at_offset(bank_running[b], bank_timer[b], PASS_ONE + GATE_MARGIN) ||
                     at_offset(bank_running[b], bank_timer[b], PASS_TWO + GATE_MARGIN)) begin
          window_factor[b] <= 1'b0;
        end
      end
    end
  end

  // Gates stay open through reset, so gated units see their reset edges
  assign enable_group  = (|window_group)  | ~rst_n;
  assign enable_refit  = (|window_refit)  | ~rst_n;
  assign enable_solver = (|window_solver) | ~rst_n;
  assign enable_factor = (|window_factor) | ~rst_n;

  // ==========================================================================
  // Status
  // ==========================================================================

  function automatic logic [7:0] saturating_increment(input logic [7:0] value);
    return (value == 8'hFF) ? value : value + 8'd1;
  endfunction

  // STATUS.LAST_FALLBACK covers both solves of the last solved symbol
  logic symbol_fallback;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_fallback <= 1'b0;
    end else if (solver_start_pass_one) begin
      symbol_fallback <= 1'b0;
    end else if (solver_fallback) begin
      symbol_fallback <= 1'b1;
    end
  end

  // Events from the stream ports are counted one cycle later
  logic grid_error_seen;
  logic table_error_seen;
  logic dropped_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_error_seen  <= 1'b0;
      table_error_seen <= 1'b0;
      dropped_seen     <= 1'b0;
    end else begin
      grid_error_seen  <= frame_end & ~frame_valid;
      table_error_seen <= table_frame_error;
      dropped_seen     <= frame_start & ~admit_live;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_grid_errors   <= 8'd0;
      status_table_errors  <= 8'd0;
      status_dropped       <= 8'd0;
      status_fallbacks     <= 8'd0;
      status_symbols       <= 16'd0;
      status_last_fallback <= 1'b0;
    end else begin
      if (grid_error_seen) begin
        status_grid_errors <= saturating_increment(status_grid_errors);
      end
      if (table_error_seen) begin
        status_table_errors <= saturating_increment(status_table_errors);
      end
      if (dropped_seen) begin
        status_dropped <= saturating_increment(status_dropped);
      end
      if (solver_fallback) begin
        status_fallbacks <= saturating_increment(status_fallbacks);
      end
      if (solver_done_refit) begin
        status_last_fallback <= symbol_fallback | solver_fallback;
      end
      if (symbol_done) begin
        status_symbols <= status_symbols + 16'd1;
      end
    end
  end

  assign status_busy = |bank_claimed;

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic fit_closed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_closed <= 1'b0;
    end else if (symbol_scheduled) begin
      fit_closed <= 1'b0;
    end else if (fit_done) begin
      fit_closed <= 1'b1;
    end
  end

  // The solver samples the writer's fit at T0 + 32
  always_ff @(posedge clk) begin
    if (rst_n && (|hit_solve_one)) begin
      assert (fit_closed);
    end
  end

endmodule
