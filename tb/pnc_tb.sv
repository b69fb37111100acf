// ============================================================================
// pnc_tb.sv
// Self-checking top-level testbench of pnc_top
// ============================================================================

module pnc_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // LANES must equal the default of pnc_top, which the bench cannot read.
  // A mismatch fails the latency check of the first symbol.
  localparam int  LANES           = 1;
  localparam int  GROUP_CYCLES    = 48 / LANES;
  localparam int  GRID_BEATS      = 1584;
  localparam int  GROUP_BEATS     = 24;
  localparam int  TABLE_BEATS     = 132;
  localparam int  LATENCY         = 352 + 71 * GROUP_CYCLES + 448 + 4 * GROUP_CYCLES;
  localparam int  SYMBOL_CYCLES   = 137 * GROUP_CYCLES + 448;
  localparam int  RELEASE_CYCLES  = 352 + SYMBOL_CYCLES;
  localparam int  TURN_CYCLES     = GRID_BEATS + LATENCY + 66 * GROUP_CYCLES;
  localparam int  SLOT_CYCLES     = 8928;
  localparam int  CORE_RESET_MIN  = 32;
  localparam int  APB_RESET_MIN   = 4;
  localparam int  APB_RESET_LONG  = 24;
  localparam int  CORE_RESET_LONG = 120;
  localparam int  RELOAD_LIMIT    = 400;
  localparam int  STATUS_CYCLES   = 64;
  localparam int  STATUS_PCLK     = 8;
  localparam int  RELOAD_CYCLES   = 124;
  localparam int  RELOAD_PCLK     = 13;
  localparam int  CONFIG_SETTLE   = 20;
  localparam int  STATUS_SETTLE   = 24;
  localparam int  STALL_LIMIT     = 20000;
  localparam int  FALLBACK_TARGET = 20;
  localparam int  MAX_SYMBOLS     = 32;
  localparam int  MAX_TABLES      = 8;
  localparam real PCLK_PERIOD     = 10.0;
  localparam real PCLK_PHASE      = 3.37;
  localparam real APB_DELAY       = 1.0;

  localparam logic [11:0] ADDRESS_ID      = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG  = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS  = 12'h008;
  localparam logic [11:0] ADDRESS_ERRORS  = 12'h00C;
  localparam logic [11:0] ADDRESS_SYMBOLS = 12'h010;
  localparam logic [11:0] ADDRESS_TAP_J0  = 12'h014;
  localparam logic [11:0] ADDRESS_TAP_JP  = 12'h018;
  localparam logic [11:0] ADDRESS_TAP_JM  = 12'h01C;

  localparam logic [31:0] ID_VALUE        = 32'h504E_4301;
  localparam logic [31:0] CONFIG_MASK     = 32'h0000_0F13;
  localparam logic [31:0] STATUS_MASK     = 32'h0000_000F;

  localparam int  SOURCE_SYMBOL   = 0;
  localparam int  SOURCE_TABLE    = 1;
  localparam int  SOURCE_NOISE    = 2;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk           = 1'b0;
  logic         rst_n         = 1'b1;
  logic         s_grid_tvalid = 1'b0;
  logic         s_grid_tready;
  logic [47:0]  s_grid_tdata  = '0;
  logic [3:0]   s_grid_tuser  = '0;
  logic         s_grid_tlast  = 1'b0;
  logic         s_chan_tvalid = 1'b0;
  logic         s_chan_tready;
  logic [95:0]  s_chan_tdata  = '0;
  logic         s_chan_tlast  = 1'b0;
  logic         m_sym_tvalid;
  logic [55:0]  m_sym_tdata;
  logic         m_sym_tlast;
  logic         pclk          = 1'b0;
  logic         presetn       = 1'b1;
  logic [11:0]  paddr         = '0;
  logic         psel          = 1'b0;
  logic         penable       = 1'b0;
  logic         pwrite        = 1'b0;
  logic [31:0]  pwdata        = '0;
  logic [3:0]   pstrb         = '0;
  logic [2:0]   pprot         = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;

  pnc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_grid_tvalid (s_grid_tvalid),
    .s_grid_tready (s_grid_tready),
    .s_grid_tdata  (s_grid_tdata),
    .s_grid_tuser  (s_grid_tuser),
    .s_grid_tlast  (s_grid_tlast),
    .s_chan_tvalid (s_chan_tvalid),
    .s_chan_tready (s_chan_tready),
    .s_chan_tdata  (s_chan_tdata),
    .s_chan_tlast  (s_chan_tlast),
    .m_sym_tvalid  (m_sym_tvalid),
    .m_sym_tdata   (m_sym_tdata),
    .m_sym_tlast   (m_sym_tlast),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .pstrb         (pstrb),
    .pprot         (pprot),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real     clock_period = 1.0;
  longint  edge_count   = 0;
  realtime edge_time    = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clock_period));
    forever begin
      #(clock_period / 2.0);
      clk = 1'b1;
      #(clock_period / 2.0);
      clk = 1'b0;
    end
  end

  // pclk keeps a fixed fractional phase against clk, so no edges coincide
  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // Scenario steps run 10% into a clk cycle, the stream sources at 20%,
  // and every output is sampled at the falling edge.
  task automatic next_cycle();
    @(posedge clk);
    #(clock_period * 0.1);
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) next_cycle();
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
    next_cycle();
  endtask

  // ==========================================================================
  // Failure and pseudo-random source
  // ==========================================================================

  bit     failed      = 1'b0;
  bit     judging     = 1'b0;
  longint cycle_limit = 100000;
  string  test_name   = "";

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("FAIL %s at cycle %0d: %s", test_name, edge_count, message);
      $display("BENCH FAIL");
      $finish(0);
    end
  endtask

  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // ==========================================================================
  // Case vectors
  // ==========================================================================

  string        case_name    = "";
  int           symbol_count = 0;
  int           table_count  = 0;
  logic [63:0]  symbol_memory [MAX_SYMBOLS];
  logic [51:0]  grid_memory   [MAX_SYMBOLS * GRID_BEATS];
  logic [55:0]  expect_memory [MAX_SYMBOLS * GRID_BEATS];
  logic [95:0]  table_memory  [MAX_TABLES * TABLE_BEATS];
  logic [191:0] tap_memory    [MAX_SYMBOLS];
  logic [31:0]  flag_memory   [MAX_SYMBOLS];

  function automatic int count_lines(input string path);
    int    handle;
    int    count;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) return -1;
    count = 0;
    while ($fgets(line, handle) != 0) begin
      if (line.len() != 0 && line.substr(0, 0) != "/" && line.substr(0, 0) != "\n") count++;
    end
    $fclose(handle);
    return count;
  endfunction

  task automatic require_lines(input string path, input int expected);
    int count;
    count = count_lines(path);
    if (count < 0) fail($sformatf("cannot open %s", path));
    if (count != expected) fail($sformatf("%s has %0d lines, expected %0d", path, count, expected));
  endtask

  function automatic int symbol_table(input int symbol);
    return int'(symbol_memory[symbol][63:32]);
  endfunction

  function automatic logic [31:0] symbol_config(input int symbol);
    return symbol_memory[symbol][31:0];
  endfunction

  task automatic load_case(input string name);
    string folder;
    int    table_lines;
    folder       = {"tests/cases/", name, "/"};
    case_name    = name;
    core_table   = -1;
    symbol_count = count_lines({folder, "symbols.hex"});
    if (symbol_count <= 0) fail($sformatf("cannot read %ssymbols.hex", folder));
    if (symbol_count > MAX_SYMBOLS) fail($sformatf("case %s has more than %0d symbols", name, MAX_SYMBOLS));
    table_lines = count_lines({folder, "tables.hex"});
    if (table_lines <= 0 || table_lines % TABLE_BEATS != 0) fail($sformatf("%stables.hex has %0d lines", folder, table_lines));
    table_count = table_lines / TABLE_BEATS;
    if (table_count > MAX_TABLES) fail($sformatf("case %s has more than %0d tables", name, MAX_TABLES));
    require_lines({folder, "grid.hex"}, symbol_count * GRID_BEATS);
    require_lines({folder, "expect.hex"}, symbol_count * GRID_BEATS);
    require_lines({folder, "taps.hex"}, symbol_count);
    require_lines({folder, "flags.hex"}, symbol_count);
    if (failed) return;

    $readmemh({folder, "symbols.hex"}, symbol_memory, 0, symbol_count - 1);
    $readmemh({folder, "tables.hex"}, table_memory, 0, table_lines - 1);
    $readmemh({folder, "grid.hex"}, grid_memory, 0, symbol_count * GRID_BEATS - 1);
    $readmemh({folder, "expect.hex"}, expect_memory, 0, symbol_count * GRID_BEATS - 1);
    $readmemh({folder, "taps.hex"}, tap_memory, 0, symbol_count - 1);
    $readmemh({folder, "flags.hex"}, flag_memory, 0, symbol_count - 1);

    for (int symbol = 0; symbol < symbol_count; symbol++) begin
      if (symbol_table(symbol) >= table_count) fail($sformatf("symbol %0d of case %s names table %0d", symbol, name, symbol_table(symbol)));
    end
    $display("case %s: %0d symbols, %0d tables", name, symbol_count, table_count);
  endtask

  function automatic int symbol_with_table(input int table_index);
    for (int symbol = 0; symbol < symbol_count; symbol++) begin
      if (symbol_table(symbol) == table_index) return symbol;
    end
    return -1;
  endfunction

  // Flags: bit 0 pass-one fallback or a side tap cleared, bit 1 refit
  // fallback, bit 2 side tap cleared. The tap fallback count of a symbol lies
  // between one per solve and one per cleared side tap.
  function automatic int fallbacks_per_solve(input int symbol);
    return int'(flag_memory[symbol][0]) + int'(flag_memory[symbol][1]);
  endfunction

  function automatic int fallbacks_per_event(input int symbol);
    int count;
    count = int'(flag_memory[symbol][1]);
    if (flag_memory[symbol][2]) begin
      if (tap_memory[symbol][159:128] == '0) count = count + 1;
      if (tap_memory[symbol][127:96] == '0) count = count + 1;
    end else if (flag_memory[symbol][0]) begin
      count = count + 1;
    end
    return count;
  endfunction

  function automatic logic fallback_flag(input int symbol);
    return |flag_memory[symbol][1:0];
  endfunction

  // ==========================================================================
  // Stream sources
  // ==========================================================================

  typedef struct {
    int     source;
    int     index;
    int     offset;
    int     length;
    int     last_beat;
    longint start;
    int     idle_percent;
    bit     aligned;
    bit     with_table_end;
    bit     hold_last;
    bit     expect_output;
    int     reset_beat;
    int     id;
  } frame_t;

  function automatic frame_t make_frame(input int source, input int index, input int offset, input int length, input int last_beat);
    frame_t frame;
    frame.source        = source;
    frame.index         = index;
    frame.offset        = offset;
    frame.length        = length;
    frame.last_beat     = last_beat;
    frame.start         = 0;
    frame.idle_percent  = 0;
    frame.aligned       = 1'b0;
    frame.with_table_end = 1'b0;
    frame.hold_last     = 1'b0;
    frame.expect_output = 1'b0;
    frame.reset_beat    = -1;
    frame.id            = 0;
    return frame;
  endfunction

  // grid source state
  frame_t  grid_queue [$];
  frame_t  grid_frame;
  bit      grid_active      = 1'b0;
  int      grid_beat        = 0;
  bit      grid_fire        = 1'b0;
  int      grid_frame_ids   = 0;
  int      grid_stall       = 0;
  longint  grid_first_edge [int];
  longint  grid_end_edge   [int];

  // table source state
  frame_t  chan_queue [$];
  frame_t  chan_frame;
  bit      chan_active      = 1'b0;
  int      chan_beat        = 0;
  bit      chan_fire        = 1'b0;
  int      chan_frame_ids   = 0;
  int      chan_stall       = 0;
  longint  chan_first_edge [int];
  longint  chan_end_edge   [int];

  // first grid beat offered with the last beat of a held table
  bit      table_end_release = 1'b0;

  // first beat placed in the cycle of an APB write
  realtime align_time       = 0.0;
  int      aligned_beats    = 0;

  // core reset started by a source at a chosen beat
  bit      engine_reset     = 1'b0;
  longint  reset_fall_edge  = 0;
  longint  core_release_edge = -100;

  function automatic logic [51:0] grid_word(input frame_t frame, input int beat);
    int          data_beat;
    logic [31:0] low;
    logic [31:0] high;
    data_beat = frame.offset + beat;
    if (frame.source == SOURCE_SYMBOL && data_beat < GRID_BEATS) return grid_memory[frame.index * GRID_BEATS + data_beat];
    low  = random_word();
    high = random_word();
    return {high[19:0], low};
  endfunction

  function automatic logic [95:0] chan_word(input frame_t frame, input int beat);
    int data_beat;
    data_beat = frame.offset + beat;
    if (frame.source == SOURCE_TABLE && data_beat < TABLE_BEATS) return table_memory[frame.index * TABLE_BEATS + data_beat];
    return {random_word(), random_word(), random_word()};
  endfunction

  task automatic grid_step();
    logic [51:0] word;
    if (grid_fire) begin
      grid_fire     = 1'b0;
      s_grid_tvalid = 1'b0;
      grid_beat     = grid_beat + 1;
      if (grid_beat == grid_frame.length) grid_active = 1'b0;
    end
    if (!grid_active && grid_queue.size() != 0 && edge_count >= grid_queue[0].start) begin
      grid_frame  = grid_queue.pop_front();
      grid_active = 1'b1;
      grid_beat   = 0;
    end
    if (!grid_active || s_grid_tvalid) return;
    if (grid_frame.idle_percent != 0 && random_below(100) < grid_frame.idle_percent) return;
    if (grid_beat == 0 && grid_frame.aligned && (align_time == 0.0 || edge_time + clock_period < align_time)) return;
    if (grid_beat == 0 && grid_frame.with_table_end) begin
      if (!(chan_active && chan_frame.hold_last && chan_beat == chan_frame.last_beat && !s_chan_tvalid)) return;
      table_end_release = 1'b1;
    end

    if (grid_beat == grid_frame.reset_beat && rst_n) begin
      rst_n           = 1'b0;
      reset_fall_edge = edge_count;
      engine_reset    = 1'b1;
      reset_flush(1'b1);
    end

    word          = grid_word(grid_frame, grid_beat);
    s_grid_tdata  = word[47:0];
    s_grid_tuser  = word[51:48];
    s_grid_tlast  = (grid_beat == grid_frame.last_beat);
    s_grid_tvalid = 1'b1;
  endtask

  task automatic chan_step();
    if (chan_fire) begin
      chan_fire     = 1'b0;
      s_chan_tvalid = 1'b0;
      chan_beat     = chan_beat + 1;
      if (chan_beat == chan_frame.length) chan_active = 1'b0;
    end
    if (!chan_active && chan_queue.size() != 0 && edge_count >= chan_queue[0].start) begin
      chan_frame  = chan_queue.pop_front();
      chan_active = 1'b1;
      chan_beat   = 0;
    end
    if (!chan_active || s_chan_tvalid) return;
    if (chan_frame.hold_last && chan_beat == chan_frame.last_beat) begin
      if (!table_end_release) return;
      table_end_release = 1'b0;
    end else if (chan_frame.idle_percent != 0 && random_below(100) < chan_frame.idle_percent) begin
      return;
    end

    if (chan_beat == chan_frame.reset_beat && rst_n) begin
      rst_n           = 1'b0;
      reset_fall_edge = edge_count;
      engine_reset    = 1'b1;
      reset_flush(1'b1);
    end

    s_chan_tdata  = chan_word(chan_frame, chan_beat);
    s_chan_tlast  = (chan_beat == chan_frame.last_beat);
    s_chan_tvalid = 1'b1;
  endtask

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    edge_time  = $realtime;
    #(clock_period * 0.2);
    grid_step();
    chan_step();
  end

  // ==========================================================================
  // Expected outputs and figures
  // ==========================================================================

  int      pending_symbol [$];
  longint  pending_t0     [$];
  int      pending_number [$];
  longint  t0_history     [$];
  longint  output_starts  [$];
  bit      output_active   = 1'b0;
  int      output_symbol   = 0;
  int      output_number   = 0;
  int      output_beat     = 0;
  longint  output_first    = 0;
  int      symbols_output  = 0;
  int      symbols_checked = 0;
  int      symbols_started = 0;
  int      latency_seen    = -1;
  bit      exact_spacing   = 1'b0;
  bit      ignore_outputs  = 1'b0;

  // bench view of the core
  int          core_table          = -1;
  logic [31:0] core_config         = '0;
  bit          core_config_known   = 1'b1;
  logic [31:0] apb_config          = '0;
  int          grid_errors         = 0;
  int          table_errors        = 0;
  int          dropped_no_table    = 0;
  int          fallbacks           = 0;
  int          fallbacks_most      = 0;
  int          last_symbol         = -1;
  bit          config_blocked      = 1'b0;

  // Outputs in flight die with a core reset, and the counters restart.
  task automatic reset_flush(input bit keep_sources);
    pending_symbol.delete();
    pending_t0.delete();
    pending_number.delete();
    t0_history.delete();
    output_active  = 1'b0;
    ignore_outputs = 1'b0;
    if (grid_active) grid_frame.expect_output = 1'b0;
    if (!keep_sources) begin
      grid_queue.delete();
      chan_queue.delete();
      grid_active   = 1'b0;
      chan_active   = 1'b0;
      grid_fire     = 1'b0;
      chan_fire     = 1'b0;
      s_grid_tvalid = 1'b0;
      s_chan_tvalid = 1'b0;
      s_grid_tlast  = 1'b0;
      s_chan_tlast  = 1'b0;
    end
    symbols_output   = 0;
    grid_errors      = 0;
    table_errors     = 0;
    dropped_no_table = 0;
    fallbacks        = 0;
    fallbacks_most   = 0;
    core_table       = -1;
    last_symbol      = -1;
  endtask

  function automatic int saturate(input int count);
    return count > 255 ? 255 : count;
  endfunction

  // ==========================================================================
  // Monitors
  // ==========================================================================

  longint sample_edge    = 0;
  int     grid_count     = 0;
  int     chan_count     = 0;
  longint frame_end_edge = -SYMBOL_CYCLES;
  longint bank_release [$];
  bit     reload_watch   = 1'b0;

  task automatic grid_accept(input longint stamp);
    realtime accept_time;
    longint  spacing;
    if (grid_beat == 0) begin
      grid_first_edge[grid_frame.id] = stamp;
      if (grid_frame.aligned) begin
        accept_time = $realtime + clock_period / 2.0;
        if (accept_time < align_time || accept_time - align_time >= 3.0 * clock_period) begin
          fail($sformatf("first beat accepted %0.3f ns after the CONFIG write, not in its cycle", accept_time - align_time));
        end
        aligned_beats = aligned_beats + 1;
        align_time    = 0.0;
      end
      if (grid_frame.expect_output && t0_history.size() >= 2) begin
        if (stamp < t0_history[t0_history.size() - 2] + RELEASE_CYCLES) begin
          fail($sformatf("first beat accepted %0d cycles after the last beat of the symbol two before, before its bank was released at %0d",
                         stamp - t0_history[t0_history.size() - 2], RELEASE_CYCLES));
        end
      end
    end

    if (grid_beat == grid_frame.length - 1) begin
      grid_end_edge[grid_frame.id] = stamp;
      if (grid_frame.expect_output) begin
        if (t0_history.size() != 0) begin
          spacing = stamp - t0_history[t0_history.size() - 1];
          if (spacing < SYMBOL_CYCLES) fail($sformatf("last beats of consecutive symbols %0d cycles apart, less than %0d", spacing, SYMBOL_CYCLES));
          if (exact_spacing && spacing != SYMBOL_CYCLES) fail($sformatf("back-to-back last beats %0d cycles apart, expected %0d", spacing, SYMBOL_CYCLES));
        end
        t0_history.push_back(stamp);
        pending_symbol.push_back(grid_frame.index);
        pending_t0.push_back(stamp);
        pending_number.push_back(symbols_started);
        symbols_started = symbols_started + 1;
      end
    end
  endtask

  task automatic chan_accept(input longint stamp);
    if (chan_beat == 0) chan_first_edge[chan_frame.id] = stamp;
    if (chan_beat == chan_frame.length - 1) begin
      chan_end_edge[chan_frame.id] = stamp;
      if (chan_frame.source == SOURCE_TABLE && chan_frame.offset == 0 && chan_frame.length == TABLE_BEATS && chan_frame.last_beat == TABLE_BEATS - 1) begin
        core_table = chan_frame.index;
      end
    end
  endtask

  // A group's beats go out in the first 24 cycles of its period
  function automatic longint beat_edge(input int beat);
    return output_first + longint'(beat / GROUP_BEATS) * GROUP_CYCLES + longint'(beat % GROUP_BEATS);
  endfunction

  task automatic output_check(input longint stamp);
    logic [55:0] expected;
    longint      latency;
    if (ignore_outputs) return;
    if (m_sym_tvalid) begin
      if (!output_active) begin
        if (pending_symbol.size() == 0) begin
          fail($sformatf("output beat %014h with no symbol in flight", m_sym_tdata));
          return;
        end
        output_symbol = pending_symbol.pop_front();
        output_number = pending_number.pop_front();
        latency       = stamp - pending_t0.pop_front();
        if (latency != LATENCY) fail($sformatf("symbol %0d (case symbol %0d): latency %0d cycles, expected %0d at LANES %0d", output_number, output_symbol, latency, LATENCY, LANES));
        latency_seen  = int'(latency);
        output_starts.push_back(stamp);
        output_first  = stamp;
        output_active = 1'b1;
        output_beat   = 0;
      end
      if (stamp != beat_edge(output_beat)) begin
        fail($sformatf("symbol %0d (case %s symbol %0d) beat %0d: sent %0d cycles after the first beat, expected %0d",
                       output_number, case_name, output_symbol, output_beat, stamp - output_first, beat_edge(output_beat) - output_first));
      end
      expected = expect_memory[output_symbol * GRID_BEATS + output_beat];
      if (m_sym_tdata !== expected) begin
        fail($sformatf("symbol %0d (case %s symbol %0d) beat %0d: expected %014h, got %014h",
                       output_number, case_name, output_symbol, output_beat, expected, m_sym_tdata));
      end
      if (m_sym_tlast !== (output_beat == GRID_BEATS - 1)) begin
        fail($sformatf("symbol %0d (case %s symbol %0d) beat %0d: m_sym_tlast %0b", output_number, case_name, output_symbol, output_beat, m_sym_tlast));
      end
      output_beat = output_beat + 1;
      if (output_beat == GRID_BEATS) begin
        output_active   = 1'b0;
        symbols_output  = symbols_output + 1;
        symbols_checked = symbols_checked + 1;
        fallbacks       = fallbacks + fallbacks_per_solve(output_symbol);
        fallbacks_most  = fallbacks_most + fallbacks_per_event(output_symbol);
        last_symbol     = output_symbol;
      end
    end else begin
      if (output_active && stamp >= beat_edge(output_beat)) begin
        fail($sformatf("symbol %0d (case %s symbol %0d): gap in the output at beat %0d", output_number, case_name, output_symbol, output_beat));
      end
      if (pending_symbol.size() != 0 && stamp > pending_t0[0] + LATENCY + 4000) begin
        fail($sformatf("symbol %0d (case %s symbol %0d): no output %0d cycles after its last beat", pending_number[0], case_name, pending_symbol[0], LATENCY + 4000));
      end
    end
  endtask

  always @(negedge clk) begin
    sample_edge = edge_count + 1;
    if (judging && !failed) begin

      // no transfer while the core is in reset
      if (!rst_n || sample_edge <= core_release_edge + 2) begin
        if (s_grid_tready) fail("s_grid_tready high while the core is in reset");
        if (s_chan_tready) fail("s_chan_tready high while the core is in reset");
        if (m_sym_tvalid) fail("m_sym_tvalid high while the core is in reset");
      end

      // a core reset that began inside an APB reset leaves nothing to load
      // the configuration until presetn rises
      if (config_blocked && (s_grid_tready || s_chan_tready)) fail("tready high before the APB side could send the configuration");

      // both streams wait for the same configuration load
      if (reload_watch && rst_n && (s_grid_tready || s_chan_tready)) begin
        if (!(s_grid_tready && s_chan_tready)) fail($sformatf("after a core reset s_grid_tready rose as %0b and s_chan_tready as %0b, not together", s_grid_tready, s_chan_tready));
        reload_watch = 1'b0;
      end

      // s_grid_tready in every cycle: no rule holds a beat inside a frame,
      // and a first or last beat is held only while its rule holds. The
      // bench's view of banks and spacing leaves two cycles of slack.
      while (bank_release.size() != 0 && bank_release[0] + 2 <= sample_edge) void'(bank_release.pop_front());
      if (rst_n && sample_edge > core_release_edge + 2 && !s_grid_tready) begin
        if (grid_count != 0 && grid_count != GRID_BEATS - 1) fail($sformatf("s_grid_tready low at beat %0d of a frame", grid_count));
        if (grid_count == 0 && !reload_watch && !config_blocked && bank_release.size() < 2 && sample_edge >= frame_end_edge + 2) begin
          fail($sformatf("s_grid_tready low at a first beat with %0d of 2 grid banks in use", bank_release.size()));
        end
        if (grid_count == GRID_BEATS - 1 && sample_edge >= frame_end_edge + SYMBOL_CYCLES + 2) begin
          fail($sformatf("s_grid_tready low at a last beat %0d cycles after the last frame ended", sample_edge - frame_end_edge));
        end
      end
      if (!rst_n) begin
        grid_count     = 0;
        frame_end_edge = -SYMBOL_CYCLES;
        bank_release.delete();
      end

      grid_fire = s_grid_tvalid && s_grid_tready;
      chan_fire = s_chan_tvalid && s_chan_tready;
      if (grid_fire && (s_grid_tlast || grid_count == GRID_BEATS - 1)) begin
        frame_end_edge = sample_edge;
        if (s_grid_tlast && grid_count == GRID_BEATS - 1) bank_release.push_back(sample_edge + RELEASE_CYCLES);
      end
      if (grid_fire) grid_count = (s_grid_tlast || grid_count == GRID_BEATS - 1) ? 0 : grid_count + 1;
      if (chan_fire) chan_count = (s_chan_tlast || chan_count == TABLE_BEATS - 1) ? 0 : chan_count + 1;
      if (!rst_n) chan_count = 0;
      if (grid_fire) grid_accept(sample_edge);
      if (chan_fire) chan_accept(sample_edge);
      output_check(sample_edge);

      // watchdogs
      grid_stall      = (s_grid_tvalid && !s_grid_tready && rst_n) ? grid_stall + 1 : 0;
      chan_stall      = (s_chan_tvalid && !s_chan_tready && rst_n) ? chan_stall + 1 : 0;
      if (grid_stall > STALL_LIMIT) fail($sformatf("grid beat %0d not accepted for %0d cycles", grid_beat, STALL_LIMIT));
      if (chan_stall > STALL_LIMIT) fail($sformatf("table beat %0d not accepted for %0d cycles", chan_beat, STALL_LIMIT));
      if (sample_edge > cycle_limit) fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  localparam int APB_READ  = 0;
  localparam int APB_WRITE = 1;
  localparam int APB_RESET = 2;
  localparam int APB_CUT   = 3;

  typedef struct {
    int          kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    bit          aligned;
    int          lead_edges;
    int          hold_edges;
  } apb_request_t;

  apb_request_t apb_requests [$];
  int           apb_posted    = 0;
  int           apb_served    = 0;
  event         apb_progress;
  bit           apb_judging   = 1'b0;
  realtime      apb_done_time = 0.0;
  logic [31:0]  apb_read_data  [int];
  logic         apb_error      [int];
  realtime      apb_setup_time [int];

  always @(negedge pclk) begin
    if (apb_judging && pready !== 1'b1 && !failed) fail("pready low");
  end

  // Response hold outside the access phase
  logic [31:0] held_prdata;
  logic        held_pslverr;
  bit          held_sampled = 1'b0;

  always @(negedge pclk) begin
    if (apb_judging && held_sampled && presetn && !(psel && penable) && !failed) begin
      if (prdata !== held_prdata || pslverr !== held_pslverr) begin
        fail($sformatf("prdata %08h, pslverr %0b outside an access phase, after %08h, %0b", prdata, pslverr, held_prdata, held_pslverr));
      end
    end
    held_prdata  = prdata;
    held_pslverr = pslverr;
    held_sampled = presetn;
  end

  // One process drives the bus. Requests queued together go out back to
  // back, and an access queued behind an APB reset starts in the first pclk
  // cycle after the release.
  always begin
    apb_request_t request;
    logic [31:0]  noise;
    @(posedge pclk);
    #(APB_DELAY);
    while (apb_requests.size() != 0) begin
      request = apb_requests.pop_front();

      if (request.kind == APB_RESET) begin
        if (request.lead_edges != 0) begin
          repeat (request.lead_edges) @(posedge pclk);
          #(APB_DELAY);
        end
        presetn = 1'b0;
        psel    = 1'b0;
        penable = 1'b0;
        repeat (request.hold_edges) @(posedge pclk);
        #(APB_DELAY);
        presetn        = 1'b1;
        config_blocked = 1'b0;
      end else begin
        noise   = random_word();
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = (request.kind == APB_WRITE);
        paddr   = request.address;
        pwdata  = pwrite ? request.data : noise;
        pstrb   = pwrite ? request.strobe : 4'b0000;
        pprot   = noise[2:0];
        apb_setup_time[apb_served + 1] = $realtime;

        @(posedge pclk);
        #(APB_DELAY);
        penable = 1'b1;
        if (request.kind == APB_CUT) presetn = 1'b0;
        if (request.aligned) align_time = $realtime - APB_DELAY + PCLK_PERIOD;

        @(negedge pclk);
        apb_read_data[apb_served + 1] = prdata;
        apb_error[apb_served + 1]     = pslverr;

        @(posedge pclk);
        apb_done_time = $realtime;
        #(APB_DELAY);
        psel    = 1'b0;
        penable = 1'b0;
        pwrite  = 1'b0;
        pstrb   = 4'b0000;
        if (request.kind == APB_CUT) begin
          repeat (APB_RESET_MIN - 1) @(posedge pclk);
          #(APB_DELAY);
          presetn        = 1'b1;
          config_blocked = 1'b0;
        end
      end
      apb_served = apb_served + 1;
      -> apb_progress;
    end
  end

  task automatic apb_post(input int kind, input logic [11:0] address, input logic [31:0] data,
                          input logic [3:0] strobe, input bit aligned, input int lead_edges, output int ticket);
    apb_request_t request;
    request.kind       = kind;
    request.address    = address;
    request.data       = data;
    request.strobe     = strobe;
    request.aligned    = aligned;
    request.lead_edges = lead_edges;
    request.hold_edges = APB_RESET_MIN;
    apb_requests.push_back(request);
    apb_posted = apb_posted + 1;
    ticket     = apb_posted;
  endtask

  task automatic apb_post_reset(input int lead_edges, input int hold_edges, output int ticket);
    apb_post(APB_RESET, '0, '0, 4'b0000, 1'b0, lead_edges, ticket);
    apb_requests[apb_requests.size() - 1].hold_edges = hold_edges;
  endtask

  task automatic apb_wait(input int ticket, output logic [31:0] read_data, output logic error);
    while (apb_served < ticket) @(apb_progress);
    read_data = apb_read_data.exists(ticket) ? apb_read_data[ticket] : '0;
    error     = apb_error.exists(ticket) ? apb_error[ticket] : 1'b0;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data, output logic error);
    int ticket;
    apb_post(write ? APB_WRITE : APB_READ, address, data, strobe, 1'b0, 0, ticket);
    apb_wait(ticket, read_data, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, '0, 4'b0000, data, error);
    if (error) fail($sformatf("pslverr on a read of %03h", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb_transfer(1'b1, address, data, 4'b1111, unused, error);
    if (error) fail($sformatf("pslverr on a write of %08h to %03h", data, address));
  endtask

  // The first beat of an aligned frame is offered so that it is accepted in
  // the clk cycle that holds the pclk edge completing this write.
  task automatic apb_write_aligned(input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    int          ticket;
    apb_post(APB_WRITE, ADDRESS_CONFIG, data, 4'b1111, 1'b1, 0, ticket);
    apb_wait(ticket, unused, error);
    if (error) fail($sformatf("pslverr on a CONFIG write of %08h", data));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) fail($sformatf("%s reads %08h, expected %08h (mask %08h)", name, data, expected, mask));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input string what);
    logic [31:0] read_data;
    logic        error;
    apb_transfer(write, address, data, strobe, read_data, error);
    if (!error) fail($sformatf("no pslverr on %s", what));
    if (!write && read_data !== '0) fail($sformatf("prdata %08h on %s, expected 0", read_data, what));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // rst_n changes just after a clk edge and stays low for `cycles` edges.
  task automatic core_reset(input int cycles, input bit keep_sources);
    if (rst_n) begin
      rst_n           = 1'b0;
      reset_fall_edge = edge_count;
      config_blocked  = !presetn;
      reset_flush(keep_sources);
    end else if (!keep_sources) begin
      reset_flush(1'b0);
    end
    while (edge_count < reset_fall_edge + cycles) next_cycle();
    rst_n             = 1'b1;
    core_release_edge = edge_count;
    reload_watch      = 1'b1;
    engine_reset      = 1'b0;
    core_config       = apb_config;
    core_config_known = 1'b1;
  endtask

  // presetn falls `lead_edges` pclk edges after the bus is free. With
  // access_after set, a CONFIG read follows in the first cycle after it and
  // must be refused, because the APB reset synchronizer has not released.
  task automatic apb_reset(input bit access_after, input int lead_edges);
    logic [31:0] data;
    logic        error;
    int          ticket;
    apb_post(APB_RESET, '0, '0, 4'b0000, 1'b0, lead_edges, ticket);
    if (access_after) apb_post(APB_READ, ADDRESS_CONFIG, '0, 4'b0000, 1'b0, 0, ticket);
    apb_wait(ticket, data, error);
    apb_config = '0;
    if (access_after && (!error || data !== '0)) fail($sformatf("CONFIG read in the first cycle after an APB reset gave %08h with pslverr %0b, expected a refusal", data, error));
    wait_pclk(3);
  endtask

  task automatic power_on(input bit table_first, input int table_index);
    int unused;
    wait_cycles(3);
    rst_n           = 1'b0;
    reset_fall_edge = edge_count;
    judging         = 1'b1;
    reset_flush(1'b0);
    if (table_first) queue_table(table_index, 0, unused);
    fork
      apb_reset(1'b0, 0);
      core_reset(CORE_RESET_MIN, 1'b1);
    join
    apb_judging = 1'b1;
    core_config = '0;
    apb_config  = '0;
    wait_pclk(3);
  endtask

  // ==========================================================================
  // Scenario steps
  // ==========================================================================

  task automatic queue_grid(inout frame_t frame);
    grid_frame_ids = grid_frame_ids + 1;
    frame.id       = grid_frame_ids;
    grid_queue.push_back(frame);
  endtask

  task automatic queue_chan(inout frame_t frame);
    chan_frame_ids = chan_frame_ids + 1;
    frame.id       = chan_frame_ids;
    chan_queue.push_back(frame);
  endtask

  task automatic queue_symbol(input int symbol, input longint start, input int idle_percent, input bit aligned, output int id);
    frame_t frame;
    frame               = make_frame(SOURCE_SYMBOL, symbol, 0, GRID_BEATS, GRID_BEATS - 1);
    frame.start         = start;
    frame.idle_percent  = idle_percent;
    frame.aligned       = aligned;
    frame.expect_output = 1'b1;
    queue_grid(frame);
    id = frame.id;
  endtask

  task automatic queue_symbol_with_reset(input int symbol, input int reset_beat, output int id);
    frame_t frame;
    frame               = make_frame(SOURCE_SYMBOL, symbol, 0, GRID_BEATS, GRID_BEATS - 1);
    frame.expect_output = 1'b1;
    frame.reset_beat    = reset_beat;
    queue_grid(frame);
    id = frame.id;
  endtask

  task automatic queue_bad_grid(input int source, input int symbol, input int offset, input int length, input int last_beat);
    frame_t frame;
    frame = make_frame(source, symbol, offset, length, last_beat);
    queue_grid(frame);
  endtask

  task automatic queue_table(input int table_index, input int idle_percent, output int id);
    frame_t frame;
    frame              = make_frame(SOURCE_TABLE, table_index, 0, TABLE_BEATS, TABLE_BEATS - 1);
    frame.idle_percent = idle_percent;
    queue_chan(frame);
    id = frame.id;
  endtask

  task automatic queue_bad_table(input int source, input int table_index, input int offset, input int length, input int last_beat);
    frame_t frame;
    frame = make_frame(source, table_index, offset, length, last_beat);
    queue_chan(frame);
  endtask

  task automatic wait_grid_idle();
    while (grid_active || grid_queue.size() != 0) next_cycle();
  endtask

  task automatic wait_chan_idle();
    while (chan_active || chan_queue.size() != 0) next_cycle();
  endtask

  task automatic wait_outputs();
    while (grid_active || grid_queue.size() != 0 || pending_symbol.size() != 0 || output_active) next_cycle();
  endtask

  task automatic wait_output_beats(input int beats);
    while (grid_active || grid_queue.size() != 0 || pending_symbol.size() != 0) begin
      if (output_active && output_beat >= beats && pending_symbol.size() == 0) break;
      next_cycle();
    end
  endtask

  task automatic wait_grid_beat(input int id, input int beat);
    while (!(grid_active && grid_frame.id == id && grid_beat >= beat)) next_cycle();
  endtask

  task automatic write_config(input logic [31:0] value);
    apb_write(ADDRESS_CONFIG, value);
    apb_config = value & CONFIG_MASK;
    wait_pclk(CONFIG_SETTLE);
    core_config       = apb_config;
    core_config_known = 1'b1;
  endtask

  task automatic prepare_table(input int symbol);
    int unused;
    if (core_table != symbol_table(symbol)) begin
      wait_grid_idle();
      queue_table(symbol_table(symbol), 0, unused);
      wait_chan_idle();
      next_cycle();
    end
  endtask

  task automatic prepare_config(input int symbol);
    if (!core_config_known || core_config != symbol_config(symbol)) begin
      wait_grid_idle();
      write_config(symbol_config(symbol));
    end
  endtask

  task automatic send_symbol(input int symbol, input int idle_percent, output int id);
    prepare_table(symbol);
    prepare_config(symbol);
    queue_symbol(symbol, 0, idle_percent, 1'b0, id);
  endtask

  // ==========================================================================
  // Register checks
  // ==========================================================================

  task automatic check_counters();
    logic [31:0] errors;
    logic [31:0] data;
    errors = {8'h00, 8'(saturate(dropped_no_table)), 8'(saturate(table_errors)), 8'(saturate(grid_errors))};
    wait_pclk(STATUS_SETTLE);
    apb_read(ADDRESS_ERRORS, data);
    if (data[23:0] !== errors[23:0] || int'(data[31:24]) < saturate(fallbacks) || int'(data[31:24]) > saturate(fallbacks_most)) begin
      fail($sformatf("ERRORS reads %08h, expected %06h with %0d to %0d tap fallbacks", data, errors[23:0], saturate(fallbacks), saturate(fallbacks_most)));
    end
    expect_register(ADDRESS_SYMBOLS, 32'(symbols_output[15:0]), 32'h0000_FFFF, "SYMBOLS");
  endtask

  task automatic check_taps(input int symbol);
    wait_pclk(STATUS_SETTLE);
    expect_register(ADDRESS_TAP_J0, tap_memory[symbol][95:64], 32'hFFFF_FFFF, $sformatf("TAP_J0 after case symbol %0d", symbol));
    expect_register(ADDRESS_TAP_JP, tap_memory[symbol][63:32], 32'hFFFF_FFFF, $sformatf("TAP_JP after case symbol %0d", symbol));
    expect_register(ADDRESS_TAP_JM, tap_memory[symbol][31:0],  32'hFFFF_FFFF, $sformatf("TAP_JM after case symbol %0d", symbol));
  endtask

  // idle core: TABLE_VALID, CONFIG_LOADED and the last symbol's fallback
  task automatic check_idle_status();
    logic [31:0] status;
    status = 32'h0000_0004;
    if (core_table >= 0) status[0] = 1'b1;
    if (last_symbol >= 0 && fallback_flag(last_symbol)) status[3] = 1'b1;
    wait_pclk(STATUS_SETTLE);
    expect_register(ADDRESS_STATUS, status, STATUS_MASK, "STATUS");
  endtask

  task automatic check_end_state();
    wait_outputs();
    check_counters();
    check_idle_status();
    if (last_symbol >= 0) check_taps(last_symbol);
    expect_register(ADDRESS_CONFIG, apb_config, 32'hFFFF_FFFF, "CONFIG");
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  // One slot at the air rate, with the table sent at the slot start.
  task automatic run_workload();
    longint slot_start;
    int     id;
    load_case("workload");
    cycle_limit = 30000 + longint'(symbol_count) * SLOT_CYCLES;
    power_on(1'b0, 0);
    write_config(symbol_config(0));
    prepare_table(0);
    slot_start = edge_count + 16;

    for (int symbol = 0; symbol < symbol_count; symbol++) begin
      if (symbol_table(symbol) != core_table || symbol_config(symbol) != core_config) begin
        prepare_table(symbol);
        prepare_config(symbol);
      end
      queue_symbol(symbol, slot_start + longint'(symbol) * SLOT_CYCLES, 0, 1'b0, id);
      while (symbols_output <= symbol) next_cycle();
      check_taps(symbol);
    end
    check_end_state();
  endtask

  // ==========================================================================
  // Run: back to back
  // ==========================================================================

  // Input offered back to back: constant latency, fixed spacing, and each
  // first beat waits for its bank.
  task automatic run_back_to_back();
    int          id;
    logic [31:0] status;
    load_case("back_to_back");
    cycle_limit   = 20000 + longint'(symbol_count) * SYMBOL_CYCLES;
    exact_spacing = 1'b1;
    power_on(1'b0, 0);
    for (int symbol = 0; symbol < symbol_count; symbol++) begin
      send_symbol(symbol, 0, id);
      if (symbol == 1) begin
        while (t0_history.size() == 0) next_cycle();
        wait_pclk(STATUS_SETTLE);
        apb_read(ADDRESS_STATUS, status);
        if (!status[1]) fail($sformatf("STATUS %08h: BUSY low while a symbol is in flight", status));
      end
    end
    wait_outputs();
    if (symbol_count < 3) fail("back_to_back needs at least three symbols");
    for (int index = 1; index < output_starts.size(); index++) begin
      if (output_starts[index] - output_starts[index - 1] != SYMBOL_CYCLES) begin
        fail($sformatf("first output beats of symbols %0d and %0d are %0d cycles apart, expected %0d",
                       index - 1, index, output_starts[index] - output_starts[index - 1], SYMBOL_CYCLES));
      end
    end
    if (!failed) $display("FIGURE symbol_cycles %0d", output_starts[output_starts.size() - 1] - output_starts[output_starts.size() - 2]);
    check_end_state();
  endtask

  // ==========================================================================
  // Runs: modulation orders, PTRS patterns and pilot values
  // ==========================================================================

  task automatic run_case_in_sequence(input string name, input int idle_percent);
    int id;
    load_case(name);
    cycle_limit = 20000 + longint'(symbol_count) * 2 * SYMBOL_CYCLES;
    power_on(1'b0, 0);
    for (int symbol = 0; symbol < symbol_count; symbol++) begin
      send_symbol(symbol, (symbol % 2 == 1) ? idle_percent : 0, id);
    end
    check_end_state();
  endtask

  // 16-QAM at every PTRS pattern, then 256-QAM at both spacings
  task automatic run_ptrs();
    int id;
    run_case_in_sequence("ptrs", 15);
    load_case("qam256");
    cycle_limit = edge_count + 20000 + longint'(symbol_count) * 2 * SYMBOL_CYCLES;
    for (int symbol = 0; symbol < symbol_count; symbol++) begin
      send_symbol(symbol, (symbol % 2 == 1) ? 15 : 0, id);
    end
    check_end_state();
  endtask

  // QPSK to 256-QAM, then outputs, decisions and pass-one side taps driven
  // into saturation, then exact rounding ties in the forward sweep. Taps and
  // counts are read after every saturation symbol.
  task automatic run_orders();
    int id;
    run_case_in_sequence("orders", 0);
    load_case("saturation");
    cycle_limit = edge_count + 20000 + longint'(symbol_count) * TURN_CYCLES;
    for (int symbol = 0; symbol < symbol_count; symbol++) begin
      send_symbol(symbol, 0, id);
      wait_outputs();
      check_taps(symbol);
      check_counters();
    end
    check_end_state();

    load_case("round_ties");
    cycle_limit = edge_count + 20000 + longint'(symbol_count) * 2 * SYMBOL_CYCLES;
    for (int symbol = 0; symbol < symbol_count; symbol++) begin
      send_symbol(symbol, 0, id);
    end
    check_end_state();
  endtask

  // ==========================================================================
  // Run: configuration change
  // ==========================================================================

  // Changes alternate between a CONFIG write landing in the cycle of the
  // previous symbol's first beat, which must apply only from the next symbol,
  // and a write between symbols while the previous one has not started pass
  // one. The aligned first beat is offered once its bank is free by the
  // schedule, so that it is accepted at once.
  task automatic run_config_change();
    int id;
    int changes;
    load_case("config_change");
    cycle_limit = 30000 + longint'(symbol_count) * 2 * SYMBOL_CYCLES;
    power_on(1'b0, 0);
    changes = 0;
    for (int symbol = 0; symbol < symbol_count; symbol++) begin
      prepare_table(symbol);
      if (core_config != symbol_config(symbol)) begin
        wait_grid_idle();
        write_config(symbol_config(symbol));
      end
      if (symbol + 1 < symbol_count && symbol_config(symbol + 1) != symbol_config(symbol) && changes % 2 == 0) begin
        wait_grid_idle();
        if (t0_history.size() >= 2) begin
          while (edge_count < t0_history[t0_history.size() - 2] + RELEASE_CYCLES) next_cycle();
        end
        queue_symbol(symbol, 0, 0, 1'b1, id);
        apb_write_aligned(symbol_config(symbol + 1));
        apb_config = symbol_config(symbol + 1) & CONFIG_MASK;
        wait_pclk(CONFIG_SETTLE);
        while (!grid_first_edge.exists(id)) next_cycle();
        core_config = apb_config;
        changes     = changes + 1;
      end else begin
        if (symbol + 1 < symbol_count && symbol_config(symbol + 1) != symbol_config(symbol)) changes = changes + 1;
        queue_symbol(symbol, 0, 0, 1'b0, id);
      end
    end
    wait_outputs();
    if (aligned_beats == 0) fail("case config_change has no configuration change");
    $display("config_change: %0d writes in the cycle of a first beat", aligned_beats);
    check_end_state();
  endtask

  // ==========================================================================
  // Run: tables
  // ==========================================================================

  // Two tables back to back, a table during a symbol, and a table that must
  // wait because one buffer is the latest complete table and the other is
  // claimed by the symbol in flight.
  task automatic run_tables();
    int first_symbol;
    int second_symbol;
    int first_table;
    int second_table;
    int symbol_id;
    int next_id;
    int early_table;
    int late_table;
    int unused;
    load_case("two_tables");
    cycle_limit = 20000 + 8 * SYMBOL_CYCLES;
    if (table_count < 2) fail("case two_tables has fewer than two tables");
    first_table   = 1;
    second_table  = 0;
    first_symbol  = symbol_with_table(first_table);
    second_symbol = symbol_with_table(second_table);
    if (first_symbol < 0 || second_symbol < 0) fail("case two_tables needs symbols on tables 0 and 1");
    power_on(1'b0, 0);

    queue_table(second_table, 0, unused);
    queue_table(first_table, 0, unused);
    wait_chan_idle();
    next_cycle();
    if (core_table != first_table) fail("tables sent back to back did not both complete");

    prepare_config(first_symbol);
    queue_symbol(first_symbol, 0, 0, 1'b0, symbol_id);
    wait_grid_beat(symbol_id, 100);
    queue_table(second_table, 10, early_table);
    wait_chan_idle();
    queue_table(first_table, 0, late_table);

    prepare_config(second_symbol);
    queue_symbol(second_symbol, 0, 0, 1'b0, next_id);
    while (!grid_first_edge.exists(next_id)) next_cycle();
    if (chan_first_edge.exists(late_table)) fail("a table beat was accepted while both table buffers were protected");
    wait_chan_idle();
    next_cycle();

    if (chan_end_edge[early_table] >= grid_end_edge[symbol_id] + RELEASE_CYCLES) begin
      fail("a table into the free buffer waited for the symbol in flight");
    end
    if (chan_first_edge[late_table] < grid_end_edge[symbol_id] + RELEASE_CYCLES) begin
      fail($sformatf("table accepted %0d cycles after the last beat of the symbol that claimed its buffer, before the release at %0d",
                     chan_first_edge[late_table] - grid_end_edge[symbol_id], RELEASE_CYCLES));
    end

    // a table whose last beat meets a first beat applies from the next symbol
    begin
      frame_t table_frame;
      frame_t symbol_frame;
      prepare_config(first_symbol);
      table_frame           = make_frame(SOURCE_TABLE, second_table, 0, TABLE_BEATS, TABLE_BEATS - 1);
      table_frame.hold_last = 1'b1;
      queue_chan(table_frame);
      symbol_frame                = make_frame(SOURCE_SYMBOL, first_symbol, 0, GRID_BEATS, GRID_BEATS - 1);
      symbol_frame.with_table_end = 1'b1;
      symbol_frame.expect_output  = 1'b1;
      queue_grid(symbol_frame);
      wait_chan_idle();
      while (!grid_first_edge.exists(symbol_frame.id)) next_cycle();
      if (chan_end_edge[table_frame.id] < grid_first_edge[symbol_frame.id]) fail("held table beat accepted before the first beat");
      $display("tables: last table beat %0d cycles after the first beat that it met",
               chan_end_edge[table_frame.id] - grid_first_edge[symbol_frame.id]);
      prepare_config(second_symbol);
      queue_symbol(second_symbol, 0, 0, 1'b0, unused);
    end
    check_end_state();
  endtask

  // ==========================================================================
  // Run: fallback
  // ==========================================================================

  // The case is repeated until the fallback count passes 16, so that the
  // upper bits of ERRORS[31:24] are read as well.
  task automatic run_fallback();
    int          id;
    int          rounds;
    int          per_round;
    logic [31:0] status;
    load_case("fallback");
    per_round = 0;
    for (int symbol = 0; symbol < symbol_count; symbol++) per_round = per_round + fallbacks_per_solve(symbol);
    if (per_round == 0) fail("case fallback has no tap fallback");
    rounds      = (per_round == 0) ? 1 : (FALLBACK_TARGET + per_round - 1) / per_round;
    cycle_limit = 20000 + longint'(rounds * symbol_count) * TURN_CYCLES;
    power_on(1'b0, 0);
    for (int round = 0; round < rounds; round++) begin
      for (int symbol = 0; symbol < symbol_count; symbol++) begin
        send_symbol(symbol, 0, id);
        wait_outputs();
        check_taps(symbol);
        apb_read(ADDRESS_STATUS, status);
        if (status[3] !== fallback_flag(symbol)) fail($sformatf("STATUS %08h after case symbol %0d: LAST_FALLBACK should be %0b", status, symbol, fallback_flag(symbol)));
        check_counters();
      end
    end
    if (fallbacks < FALLBACK_TARGET) fail($sformatf("only %0d tap fallbacks counted", fallbacks));
    check_end_state();
  endtask

  // ==========================================================================
  // Run: framing
  // ==========================================================================

  task automatic run_framing();
    int symbol;
    int table_index;
    int id;
    load_case("smoke");
    cycle_limit = 30000 + 12 * TURN_CYCLES;
    symbol      = 0;
    table_index = symbol_table(symbol);

    // table offered from the first cycle after the power-on reset
    power_on(1'b1, table_index);
    write_config(symbol_config(symbol));
    wait_chan_idle();
    queue_symbol(symbol, 0, 0, 1'b0, id);
    queue_symbol(symbol, 0, 0, 1'b0, id);
    wait_outputs();
    check_counters();

    // symbols with no complete table after a core reset
    core_reset(CORE_RESET_MIN, 1'b0);
    queue_bad_grid(SOURCE_SYMBOL, symbol, 0, GRID_BEATS, GRID_BEATS - 1);
    queue_bad_grid(SOURCE_SYMBOL, symbol, 0, GRID_BEATS, GRID_BEATS - 1);
    dropped_no_table = 2;
    wait_grid_idle();
    wait_cycles(LATENCY + GRID_BEATS + 200);
    check_counters();
    send_symbol(symbol, 0, id);
    wait_outputs();
    check_counters();

    // grid frames of the wrong length, each followed by a good symbol
    queue_bad_grid(SOURCE_SYMBOL, symbol, 0, 1000, 999);
    queue_symbol(symbol, 0, 0, 1'b0, id);
    queue_bad_grid(SOURCE_SYMBOL, symbol, 0, GRID_BEATS + 16, GRID_BEATS + 15);
    queue_symbol(symbol, 0, 0, 1'b0, id);
    queue_bad_grid(SOURCE_SYMBOL, symbol, 0, GRID_BEATS - 1, GRID_BEATS - 2);
    queue_symbol(symbol, 0, 0, 1'b0, id);
    grid_errors = grid_errors + 4;
    wait_outputs();
    check_counters();

    // table frames of the wrong length leave the latest table in use
    queue_bad_table(SOURCE_NOISE, 0, 0, 100, 99);
    queue_bad_table(SOURCE_NOISE, 0, 0, TABLE_BEATS + 8, TABLE_BEATS + 7);
    table_errors = table_errors + 3;
    wait_chan_idle();
    queue_symbol(symbol, 0, 0, 1'b0, id);
    wait_outputs();
    check_counters();

    // counters saturate
    for (int count = 0; count < 260; count++) begin
      queue_bad_grid(SOURCE_NOISE, 0, 0, 1, 0);
      queue_bad_table(SOURCE_NOISE, 0, 0, 1, 0);
    end
    grid_errors  = grid_errors + 260;
    table_errors = table_errors + 260;
    wait_grid_idle();
    wait_chan_idle();
    check_counters();

    // a good table and symbol still go through
    core_table = -1;
    send_symbol(symbol, 0, id);
    check_end_state();
  endtask

  // ==========================================================================
  // Run: APB
  // ==========================================================================

  task automatic run_apb();
    logic [31:0] data;
    logic [31:0] read_data;
    logic        error;
    logic [11:0] unmapped [8];
    logic [11:0] core_registers [6];
    int          tickets [5];
    int          unused;
    load_case("smoke");
    cycle_limit = 60000;
    power_on(1'b0, 0);

    // reset values
    wait_pclk(STATUS_SETTLE);
    expect_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_register(ADDRESS_CONFIG, 32'h0, 32'hFFFF_FFFF, "CONFIG");
    expect_register(ADDRESS_STATUS, 32'h4, STATUS_MASK, "STATUS");
    expect_register(ADDRESS_ERRORS, 32'h0, 32'hFFFF_FFFF, "ERRORS");
    expect_register(ADDRESS_SYMBOLS, 32'h0, 32'h0000_FFFF, "SYMBOLS");
    apb_read(ADDRESS_TAP_J0, data);
    apb_read(ADDRESS_TAP_JP, data);
    apb_read(ADDRESS_TAP_JM, data);

    // CONFIG fields; reserved bits read 0
    for (int mode = 0; mode < 4; mode++) begin
      data = {20'hFFFFF, 4'(11 - mode * 3), 3'b111, 1'(mode), 2'b11, 2'(mode)};
      apb_write(ADDRESS_CONFIG, data);
      expect_register(ADDRESS_CONFIG, data & CONFIG_MASK, 32'hFFFF_FFFF, "CONFIG");
    end

    // byte strobes: lanes 0 and 1 only
    apb_write(ADDRESS_CONFIG, 32'h0000_0A12);
    apb_transfer(1'b1, ADDRESS_CONFIG, 32'h0000_0301, 4'b0001, read_data, error);
    if (error) fail("pslverr on a CONFIG write with pstrb 0001");
    expect_register(ADDRESS_CONFIG, 32'h0000_0A01, 32'hFFFF_FFFF, "CONFIG after pstrb 0001");
    apb_transfer(1'b1, ADDRESS_CONFIG, 32'h0000_0512, 4'b0010, read_data, error);
    if (error) fail("pslverr on a CONFIG write with pstrb 0010");
    expect_register(ADDRESS_CONFIG, 32'h0000_0501, 32'hFFFF_FFFF, "CONFIG after pstrb 0010");
    apb_transfer(1'b1, ADDRESS_CONFIG, 32'h0000_0B13, 4'b0000, read_data, error);
    if (error) fail("pslverr on a CONFIG write with pstrb 0000");
    apb_transfer(1'b1, ADDRESS_CONFIG, 32'h0000_0B13, 4'b1100, read_data, error);
    if (error) fail("pslverr on a CONFIG write with pstrb 1100");
    expect_register(ADDRESS_CONFIG, 32'h0000_0501, 32'hFFFF_FFFF, "CONFIG after writes with lanes 0 and 1 off");

    // PTRS offset beyond 11 is refused
    for (int offset = 12; offset < 16; offset++) begin
      expect_error(1'b1, ADDRESS_CONFIG, {20'h0, 4'(offset), 8'h12}, 4'b0011, $sformatf("a CONFIG write with OFFSET %0d", offset));
    end
    expect_register(ADDRESS_CONFIG, 32'h0000_0501, 32'hFFFF_FFFF, "CONFIG after refused writes");
    apb_write(ADDRESS_CONFIG, 32'h0000_0B00);
    expect_register(ADDRESS_CONFIG, 32'h0000_0B00, 32'hFFFF_FFFF, "CONFIG with OFFSET 11");

    // writes to read-only registers
    core_registers = '{ADDRESS_STATUS, ADDRESS_ERRORS, ADDRESS_SYMBOLS, ADDRESS_TAP_J0, ADDRESS_TAP_JP, ADDRESS_TAP_JM};
    expect_error(1'b1, ADDRESS_ID, 32'h0, 4'b1111, "a write to ID");
    expect_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a refused write");
    foreach (core_registers[index]) begin
      apb_read(core_registers[index], data);
      expect_error(1'b1, core_registers[index], ~data, 4'b1111, $sformatf("a write to %03h", core_registers[index]));
      expect_register(core_registers[index], data, 32'hFFFF_FFFF, $sformatf("register %03h after a refused write", core_registers[index]));
    end

    // unmapped addresses
    unmapped = '{12'h020, 12'h024, 12'h03C, 12'h100, 12'h800, 12'hFFC, 12'h006, 12'h001};
    foreach (unmapped[index]) begin
      expect_error(1'b0, unmapped[index], '0, 4'b0000, $sformatf("a read of %03h", unmapped[index]));
      expect_error(1'b1, unmapped[index], 32'h0000_0312, 4'b1111, $sformatf("a write to %03h", unmapped[index]));
    end
    expect_register(ADDRESS_CONFIG, 32'h0000_0B00, 32'hFFFF_FFFF, "CONFIG after writes to unmapped addresses");

    // accesses without idle cycles between them
    apb_post(APB_WRITE, ADDRESS_CONFIG, 32'h0000_0702, 4'b0011, 1'b0, 0, tickets[0]);
    for (int index = 1; index < 5; index++) apb_post(APB_READ, index[0] ? ADDRESS_CONFIG : ADDRESS_ID, '0, 4'b0000, 1'b0, 0, tickets[index]);
    for (int index = 0; index < 5; index++) begin
      apb_wait(tickets[index], read_data, error);
      if (index != 0 && (error || read_data !== (index[0] ? 32'h0000_0702 : ID_VALUE))) fail($sformatf("back-to-back read %0d gave %08h", index, read_data));
    end
    apb_config = 32'h0000_0702;
    next_cycle();

    // table makes TABLE_VALID
    queue_table(0, 0, unused);
    wait_chan_idle();
    wait_pclk(STATUS_SETTLE);
    expect_register(ADDRESS_STATUS, 32'h5, STATUS_MASK, "STATUS after a table");

    // core registers refuse reads while the core is in reset
    rst_n           = 1'b0;
    reset_fall_edge = edge_count;
    reset_flush(1'b0);
    wait_pclk(5);
    foreach (core_registers[index]) begin
      expect_error(1'b0, core_registers[index], '0, 4'b0000, $sformatf("a read of %03h during a core reset", core_registers[index]));
    end
    expect_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during a core reset");
    expect_register(ADDRESS_CONFIG, 32'h0000_0702, 32'hFFFF_FFFF, "CONFIG during a core reset");
    apb_write(ADDRESS_CONFIG, 32'h0000_0913);
    apb_config = 32'h0000_0913;
    expect_register(ADDRESS_CONFIG, 32'h0000_0913, 32'hFFFF_FFFF, "CONFIG written during a core reset");
    core_reset(0, 1'b0);
    wait_pclk(STATUS_SETTLE);
    expect_register(ADDRESS_STATUS, 32'h4, STATUS_MASK, "STATUS after a core reset");
    expect_register(ADDRESS_ERRORS, 32'h0, 32'hFFFF_FFFF, "ERRORS after a core reset");

    // minimum core reset under continuous reads
    fork
      core_reset(CORE_RESET_MIN, 1'b0);
      begin
        for (int index = 0; index < 6; index++) begin
          apb_transfer(1'b0, ADDRESS_STATUS, '0, 4'b0000, read_data, error);
          if (error && read_data !== '0) fail($sformatf("prdata %08h with pslverr during a core reset", read_data));
        end
      end
    join

    // presetn falls at the start of a read's access phase
    wait_pclk(STATUS_SETTLE);
    apb_write(ADDRESS_CONFIG, 32'h0000_0B12);
    apb_post(APB_CUT, ADDRESS_CONFIG, '0, 4'b0000, 1'b0, 0, tickets[0]);
    apb_wait(tickets[0], read_data, error);
    if (!error || read_data !== '0) fail($sformatf("CONFIG read cut by presetn gave %08h with pslverr %0b, expected a refusal", read_data, error));
    apb_config = '0;
    wait_pclk(3);
    expect_register(ADDRESS_CONFIG, 32'h0, 32'hFFFF_FFFF, "CONFIG after a read cut by presetn");
    check_end_state();
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  int          reset_symbols [3];
  logic [31:0] reset_configs [3];

  // Three symbols whose configurations differ from each other and from the
  // reset value, so that a lost or stale load shows in the output.
  task automatic pick_reset_symbols();
    int found;
    found = 0;
    for (int symbol = 0; symbol < symbol_count && found < 3; symbol++) begin
      bit fresh;
      fresh = (symbol_config(symbol) & CONFIG_MASK) != '0;
      for (int index = 0; index < found; index++) begin
        if (reset_configs[index] == symbol_config(symbol)) fresh = 1'b0;
      end
      if (fresh) begin
        reset_symbols[found] = symbol;
        reset_configs[found] = symbol_config(symbol);
        found = found + 1;
      end
    end
    if (found < 3) fail($sformatf("case %s needs three symbols with distinct non-zero configurations", case_name));
  endtask

  // APB traffic while the core is in reset: CONFIG answers, core registers
  // either refuse or answer.
  task automatic apb_traffic(input int accesses);
    logic [31:0] data;
    logic        error;
    for (int index = 0; index < accesses; index++) begin
      apb_transfer(1'b0, index[0] ? ADDRESS_STATUS : ADDRESS_CONFIG, '0, 4'b0000, data, error);
      if (!index[0] && (error || data !== apb_config)) fail($sformatf("CONFIG read gave %08h (pslverr %0b) around a core reset", data, error));
      if (index[0] && error && data !== '0) fail($sformatf("prdata %08h with pslverr around a core reset", data));
    end
  endtask

  // After the reset, a core register that is not refused must not show
  // anything from before it.
  task automatic core_reset_with_traffic(input bit keep_sources);
    logic [31:0] data;
    logic        error;
    fork
      apb_traffic(4);
      core_reset(CORE_RESET_MIN, keep_sources);
    join
    apb_transfer(1'b0, ADDRESS_STATUS, '0, 4'b0000, data, error);
    if (error ? data !== '0 : (data & 32'h0000_000B) !== '0) fail($sformatf("STATUS %08h (pslverr %0b) right after a core reset", data, error));
    apb_transfer(1'b0, ADDRESS_ERRORS, '0, 4'b0000, data, error);
    if (data !== '0) fail($sformatf("ERRORS %08h (pslverr %0b) right after a core reset", data, error));
    next_cycle();
  endtask

  task automatic run_resets();
    int id;
    int first_id;
    int a;
    int b;
    load_case("config_change");
    cycle_limit = 40000 + 16 * TURN_CYCLES;
    pick_reset_symbols();
    a = reset_symbols[0];
    b = reset_symbols[1];
    power_on(1'b0, 0);

    // core reset alone after one CONFIG write, mid-symbol
    write_config(symbol_config(a));
    send_symbol(a, 0, id);
    wait_grid_beat(id, 700);
    core_reset_with_traffic(1'b0);
    send_symbol(a, 0, id);
    wait_outputs();
    check_counters();

    // core reset alone after two CONFIG writes, mid-output
    write_config(symbol_config(b));
    send_symbol(b, 0, id);
    wait_output_beats(300);
    core_reset_with_traffic(1'b0);
    send_symbol(b, 0, id);
    wait_outputs();
    check_counters();

    // APB reset alone after two writes, during a symbol's input
    send_symbol(b, 0, id);
    wait_grid_beat(id, 500);
    apb_reset(1'b1, 0);
    expect_register(ADDRESS_STATUS, 32'h0000_0004, 32'h0000_0004, "STATUS.CONFIG_LOADED after an APB reset");
    wait_outputs();
    expect_register(ADDRESS_CONFIG, 32'h0, 32'hFFFF_FFFF, "CONFIG after an APB reset");
    send_symbol(b, 0, id);
    wait_outputs();
    check_counters();

    // APB reset alone after one write, during processing
    write_config(symbol_config(a));
    send_symbol(a, 0, id);
    while (pending_symbol.size() == 0) next_cycle();
    wait_cycles(500);
    apb_reset(1'b1, 0);
    wait_outputs();
    send_symbol(a, 0, id);
    wait_outputs();
    check_counters();

    // core reset with the first beat offered; the whole frame follows with no table
    queue_symbol_with_reset(a, 0, id);
    while (!engine_reset) next_cycle();
    core_reset(CORE_RESET_MIN, 1'b1);
    wait_grid_idle();
    dropped_no_table = 1;
    wait_cycles(LATENCY + GRID_BEATS);
    send_symbol(a, 0, id);
    wait_outputs();
    check_counters();

    // core reset at beat 5; the rest of the frame comes after a table
    queue_symbol_with_reset(a, 5, id);
    while (!engine_reset) next_cycle();
    core_reset_with_traffic(1'b0);
    prepare_table(a);
    queue_bad_grid(SOURCE_SYMBOL, a, 5, GRID_BEATS - 5, GRID_BEATS - 6);
    grid_errors = 1;
    queue_symbol(a, 0, 0, 1'b0, id);
    wait_outputs();
    check_counters();

    // core reset at beat 807; the source resumes at once with no table
    queue_symbol_with_reset(b, 807, id);
    while (!engine_reset) next_cycle();
    core_reset(CORE_RESET_MIN, 1'b1);
    wait_grid_idle();
    wait_cycles(LATENCY);
    check_dropped_resumption();
    send_symbol(a, 0, id);
    wait_outputs();

    // core reset while a last beat is held behind the symbol before it
    send_symbol(a, 0, first_id);
    queue_symbol(a, 0, 0, 1'b0, id);
    wait_grid_beat(id, GRID_BEATS - 1);
    wait_cycles(100);
    if (grid_end_edge.exists(id)) fail("last beat of a back-to-back symbol was not held");
    core_reset_with_traffic(1'b0);
    send_symbol(a, 0, id);
    wait_outputs();
    check_counters();

    // core reset at table beat 66; the rest of the table follows
    begin
      frame_t frame;
      frame            = make_frame(SOURCE_TABLE, symbol_table(a), 0, TABLE_BEATS, TABLE_BEATS - 1);
      frame.reset_beat = 66;
      queue_chan(frame);
    end
    while (!engine_reset) next_cycle();
    core_reset(CORE_RESET_MIN, 1'b1);
    wait_chan_idle();
    table_errors = 1;
    core_table   = -1;
    send_symbol(a, 0, id);
    wait_outputs();
    check_counters();

    // core reset during an output
    send_symbol(b, 0, id);
    wait_output_beats(900);
    core_reset(CORE_RESET_MIN, 1'b0);
    wait_cycles(GRID_BEATS);
    send_symbol(b, 0, id);
    wait_outputs();
    check_counters();

    // core reset that ends well inside an APB reset
    send_symbol(b, 0, id);
    wait_grid_beat(id, 300);
    both_resets(APB_RESET_LONG);

    // APB reset just after the reload that ends a long core reset; the core
    // must keep the reloaded value
    foreach (reset_symbols[index]) begin
      reload_then_apb_reset(reset_symbols[index]);
    end

    // both resets together from a random state
    random_traffic(3000 + random_below(2000));
    both_resets(APB_RESET_MIN);
    expect_register(ADDRESS_CONFIG, 32'h0, 32'hFFFF_FFFF, "CONFIG after both resets");
    send_symbol(a, 0, id);
    check_end_state();
  endtask

  // A core reset longer than the minimum lets the reload transfer start while
  // the core is still in reset. presetn falls within a pclk cycle of the load,
  // which cuts any repeat of the transfer.
  task automatic reload_then_apb_reset(input int symbol);
    int     id;
    longint release_edge;
    if (core_config != symbol_config(symbol)) write_config(symbol_config(symbol));
    core_reset(CORE_RESET_LONG, 1'b0);
    release_edge = edge_count;
    while (!s_chan_tready) begin
      if (edge_count > release_edge + RELOAD_LIMIT) fail($sformatf("s_chan_tready still low %0d cycles after a core reset", RELOAD_LIMIT));
      next_cycle();
    end
    apb_reset(1'b0, 0);
    send_symbol(symbol, 0, id);
    wait_output_beats(GROUP_BEATS * 2);
  endtask

  // A resumed partial frame with no table may count as a short frame, as a
  // symbol with no table, or as both.
  task automatic check_dropped_resumption();
    logic [31:0] errors;
    int          total;
    wait_pclk(STATUS_SETTLE);
    apb_read(ADDRESS_ERRORS, errors);
    total = int'(errors[7:0]) + int'(errors[23:16]);
    if (total < 1 || total > 2 || errors[15:8] != 0 || errors[31:24] != 0) fail($sformatf("ERRORS %08h after a resumed frame with no table", errors));
    grid_errors      = int'(errors[7:0]);
    dropped_no_table = int'(errors[23:16]);
  endtask

  // Random frames, tables and CONFIG writes; whatever they leave behind
  // must be cleared by the resets that follow.
  task automatic random_traffic(input int cycles);
    longint stop;
    int     unused;
    stop           = edge_count + cycles;
    ignore_outputs = 1'b1;
    fork
      begin
        while (edge_count < stop) begin
          if (!grid_active && grid_queue.size() == 0) begin
            if (random_below(3) == 0) queue_bad_grid(SOURCE_SYMBOL, random_below(symbol_count), 0, GRID_BEATS, GRID_BEATS - 1);
            else queue_bad_grid(SOURCE_NOISE, 0, 0, 1 + random_below(2000), random_below(2) == 0 ? -1 : random_below(1583));
          end
          if (!chan_active && chan_queue.size() == 0) begin
            if (random_below(2) == 0) queue_table(random_below(table_count), 30, unused);
            else queue_bad_table(SOURCE_NOISE, 0, 0, 1 + random_below(200), random_below(131));
          end
          next_cycle();
        end
      end
      begin
        logic [31:0] value;
        while (edge_count < stop) begin
          value = random_word() & CONFIG_MASK;
          if (value[11:8] > 4'd11) value[11:8] = 4'd11;
          apb_write(ADDRESS_CONFIG, value);
          apb_config = value;
          @(posedge pclk);
        end
      end
    join
    next_cycle();
  endtask

  // rst_n falls in the clk cycle after presetn and lasts its minimum length.
  task automatic both_resets(input int apb_edges);
    int          ticket;
    logic [31:0] data;
    logic        error;
    apb_post_reset(0, apb_edges, ticket);
    while (presetn) next_cycle();
    core_reset(CORE_RESET_MIN, 1'b0);
    apb_wait(ticket, data, error);
    apb_config        = '0;
    core_config       = '0;
    core_config_known = 1'b1;
    wait_pclk(3);
  endtask

  // ==========================================================================
  // Run: resets across the configuration handshake
  // ==========================================================================

  // Core reset `offset` cycles after the clk edge of a CONFIG write's
  // completion; the symbol that follows must use the written value.
  task automatic reset_across_write(input int target, input int offset);
    int          id;
    logic [31:0] errors;
    realtime     write_edge;
    longint      start_edge;
    queue_bad_grid(SOURCE_NOISE, 0, 0, 1, 0);
    wait_grid_idle();
    fork
      apb_write_aligned(symbol_config(target));
      begin
        while (align_time == 0.0) next_cycle();
        write_edge = align_time;
        align_time = 0.0;
        start_edge = edge_count + longint'($ceil((write_edge - edge_time) / clock_period));
        while (edge_count < start_edge + offset) next_cycle();
        apb_config = symbol_config(target) & CONFIG_MASK;
        core_reset(CORE_RESET_MIN, 1'b0);
      end
    join
    send_symbol(target, 0, id);
    while (pending_symbol.size() == 0) next_cycle();
    wait_pclk(STATUS_SETTLE);
    apb_read(ADDRESS_ERRORS, errors);
    if (errors[23:0] !== '0) fail($sformatf("ERRORS %08h after a core reset %0d cycles from a CONFIG write", errors, offset));
    wait_output_beats(48);
  endtask

  // Each iteration moves the reset one cycle further across a CONFIG transfer.
  task automatic run_reset_sweep();
    int          id;
    int          target;
    int          ticket;
    load_case("config_change");
    pick_reset_symbols();
    cycle_limit = 50000 + 88 * TURN_CYCLES;
    power_on(1'b0, 0);
    send_symbol(reset_symbols[0], 0, id);
    wait_outputs();

    // core reset from 8 cycles before to 63 cycles after the write completes
    for (int offset = -8; offset < 64; offset++) begin
      reset_across_write((offset % 2 == 0) ? reset_symbols[1] : reset_symbols[0], offset);
    end
    wait_outputs();

    // APB reset from 0 to 7 pclk cycles after the write completes
    for (int offset = 0; offset < 8; offset++) begin
      target = (offset % 2 == 0) ? reset_symbols[1] : reset_symbols[0];
      apb_post(APB_WRITE, ADDRESS_CONFIG, symbol_config(target), 4'b1111, 1'b0, 0, ticket);
      apb_reset(1'b1, offset);
      core_config_known = 1'b0;
      send_symbol(reset_symbols[2], 0, id);
      wait_outputs();
    end

    // both resets from 0 to 7 pclk cycles after the write completes
    for (int offset = 0; offset < 8; offset++) begin
      target = (offset % 2 == 0) ? reset_symbols[1] : reset_symbols[0];
      apb_write(ADDRESS_CONFIG, symbol_config(target));
      repeat (offset) @(posedge pclk);
      next_cycle();
      both_resets(APB_RESET_MIN);
      send_symbol(reset_symbols[2 - offset % 2], 0, id);
      wait_outputs();
    end
    check_end_state();
  endtask

  // ==========================================================================
  // Runs: the first access after each reset, random starts, crossings
  // ==========================================================================

  task automatic wait_apb_idle();
    while (apb_served != apb_posted) @(apb_progress);
  endtask

  // The clocks repeat every pclk period, so a step taken just after a pclk
  // edge finds both clocks in the same phase every time.
  task automatic align_pclk();
    @(posedge pclk);
    next_cycle();
  endtask

  task automatic wait_reload(input longint start_edge);
    while (!(s_grid_tready && s_chan_tready)) begin
      if (edge_count > start_edge + RELOAD_LIMIT) fail($sformatf("tready still low %0d cycles after a reset", RELOAD_LIMIT));
      next_cycle();
    end
  endtask

  // rst_n at its minimum length, then an APB access set up in the first pclk
  // cycle after it rises
  task automatic core_reset_access(input int kind, input logic [11:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data, output logic error);
    int      ticket;
    realtime release_time;
    wait_apb_idle();
    core_reset(CORE_RESET_MIN, 1'b0);
    release_time = $realtime;
    apb_post(kind, address, data, (kind == APB_WRITE) ? 4'b0011 : 4'b0000, 1'b0, 0, ticket);
    apb_wait(ticket, read_data, error);
    if (apb_setup_time[ticket] - release_time > PCLK_PERIOD + APB_DELAY) fail("APB access after rst_n not set up in the first pclk cycle");
  endtask

  task automatic core_reset_refused(input logic [11:0] address);
    logic [31:0] data;
    logic        error;
    core_reset_access(APB_READ, address, '0, data, error);
    if (!error || data !== '0) fail($sformatf("read of %03h in the first pclk cycle after rst_n gave %08h with pslverr %0b, expected a refusal", address, data, error));
  endtask

  // presetn at its minimum length, then an access in the first pclk cycle
  // after it rises, which is refused, and one right behind it, which is set
  // up after the synchronizer has released and completes
  task automatic apb_reset_access(input int kind, input logic [11:0] address, input logic [31:0] data);
    int          first;
    int          second;
    int          unused;
    logic [31:0] read_data;
    logic        error;
    wait_apb_idle();
    apb_post_reset(0, APB_RESET_MIN, unused);
    apb_post(kind, address, data, (kind == APB_WRITE) ? 4'b0011 : 4'b0000, 1'b0, 0, first);
    apb_post(APB_READ, ADDRESS_ID, '0, 4'b0000, 1'b0, 0, second);
    apb_wait(first, read_data, error);
    if (!error || read_data !== '0) fail($sformatf("access to %03h in the first pclk cycle after presetn gave %08h with pslverr %0b, expected a refusal", address, read_data, error));
    apb_wait(second, read_data, error);
    if (error || read_data !== ID_VALUE) fail($sformatf("ID read after the APB reset synchronizer released gave %08h with pslverr %0b", read_data, error));
    apb_config = '0;
  endtask

  task automatic expect_errors(input string when);
    logic [31:0] data;
    wait_pclk(STATUS_SETTLE);
    apb_read(ADDRESS_ERRORS, data);
    if (data[23:0] !== {8'(saturate(dropped_no_table)), 8'(saturate(table_errors)), 8'(saturate(grid_errors))}) begin
      fail($sformatf("ERRORS reads %08h %s, expected %06h", data, when, {8'(saturate(dropped_no_table)), 8'(saturate(table_errors)), 8'(saturate(grid_errors))}));
    end
  endtask

  task automatic short_table_frames(input int count);
    repeat (count) queue_bad_table(SOURCE_NOISE, 0, 0, 1, 0);
    table_errors = table_errors + count;
    wait_chan_idle();
  endtask

  // Random traffic can stop inside a frame. Noise beats up to the frame's
  // full length end it as a valid frame.
  task automatic close_frames();
    wait_grid_idle();
    if (grid_count != 0) queue_bad_grid(SOURCE_NOISE, 0, 0, GRID_BEATS - grid_count, GRID_BEATS - grid_count - 1);
    wait_grid_idle();
    wait_chan_idle();
    if (chan_count != 0) queue_bad_table(SOURCE_NOISE, 0, 0, TABLE_BEATS - chan_count, TABLE_BEATS - chan_count - 1);
    wait_chan_idle();
  endtask

  // Each row of the interface's table of first accesses, after each reset
  // alone in mid-traffic
  task automatic run_reset_access();
    int          a;
    int          b;
    int          id;
    int          unused;
    logic [31:0] data;
    logic        error;
    logic [11:0] core_registers [6];
    load_case("config_change");
    pick_reset_symbols();
    a = reset_symbols[0];
    b = reset_symbols[1];
    cycle_limit = 40000 + 8 * TURN_CYCLES;
    core_registers = '{ADDRESS_STATUS, ADDRESS_ERRORS, ADDRESS_SYMBOLS, ADDRESS_TAP_J0, ADDRESS_TAP_JP, ADDRESS_TAP_JM};
    power_on(1'b0, 0);
    write_config(symbol_config(a));

    // rst_n in mid-symbol; a table and a symbol are offered from the first
    // cycle after it, and start together once the configuration is loaded,
    // so the symbol finds no complete table
    send_symbol(a, 0, id);
    wait_grid_beat(id, 400);
    fork
      core_reset(CORE_RESET_MIN, 1'b0);
      begin
        wait_cycles(4);
        queue_table(symbol_table(a), 0, unused);
        queue_bad_grid(SOURCE_SYMBOL, a, 0, GRID_BEATS, GRID_BEATS - 1);
      end
    join
    apb_transfer(1'b0, ADDRESS_STATUS, '0, 4'b0000, data, error);
    if (!error || data !== '0) fail($sformatf("STATUS read right after rst_n gave %08h with pslverr %0b, expected a refusal", data, error));
    wait_grid_idle();
    wait_chan_idle();
    dropped_no_table = 1;
    send_symbol(a, 0, id);
    wait_outputs();
    check_counters();

    // every core register is refused in the first cycle after rst_n, in
    // mid-output
    foreach (core_registers[index]) begin
      if (index == 0) begin
        send_symbol(a, 0, id);
        wait_output_beats(500);
      end
      core_reset_refused(core_registers[index]);
      wait_reload(core_release_edge);
    end

    // ID and CONFIG complete as usual in the first cycle after rst_n
    core_reset_access(APB_READ, ADDRESS_ID, '0, data, error);
    if (error || data !== ID_VALUE) fail($sformatf("ID read in the first pclk cycle after rst_n gave %08h with pslverr %0b", data, error));
    core_reset_access(APB_READ, ADDRESS_CONFIG, '0, data, error);
    if (error || data !== apb_config) fail($sformatf("CONFIG read in the first pclk cycle after rst_n gave %08h with pslverr %0b", data, error));

    // a CONFIG write in the first cycle after rst_n meets the reload, and
    // the core must end with the written value
    core_reset_access(APB_WRITE, ADDRESS_CONFIG, symbol_config(b), data, error);
    if (error) fail("CONFIG write in the first pclk cycle after rst_n refused");
    apb_config  = symbol_config(b) & CONFIG_MASK;
    core_config = apb_config;
    wait_pclk(CONFIG_SETTLE);
    send_symbol(b, 0, id);
    wait_outputs();
    check_counters();

    // presetn in mid-symbol and mid-table, with a CONFIG write in the first
    // cycle after it: refused, CONFIG stays 0 and the core keeps b
    send_symbol(b, 0, id);
    wait_grid_beat(id, 300);
    queue_table(symbol_table(b), 0, unused);
    apb_reset_access(APB_WRITE, ADDRESS_CONFIG, symbol_config(a));
    wait_outputs();
    expect_register(ADDRESS_CONFIG, 32'h0, 32'hFFFF_FFFF, "CONFIG after a refused write behind presetn");
    send_symbol(b, 0, id);
    wait_outputs();
    check_counters();

    // reads in the first cycle after presetn, in mid-output
    write_config(symbol_config(a));
    send_symbol(a, 0, id);
    wait_output_beats(200);
    apb_reset_access(APB_READ, ADDRESS_ID, '0);
    apb_reset_access(APB_READ, ADDRESS_STATUS, '0);
    apb_reset_access(APB_READ, ADDRESS_CONFIG, '0);
    expect_register(ADDRESS_STATUS, 32'h0000_0004, 32'h0000_0004, "STATUS.CONFIG_LOADED after an APB reset");
    write_config(symbol_config(b));
    send_symbol(b, 0, id);
    check_end_state();
  endtask

  // Both resets held from time zero for their minimum lengths
  task automatic power_on_at_zero();
    judging = 1'b1;
    reset_flush(1'b0);
    fork
      begin
        repeat (APB_RESET_MIN) @(posedge pclk);
        #(APB_DELAY);
        presetn = 1'b1;
      end
      core_reset(CORE_RESET_MIN, 1'b1);
    join
    apb_judging = 1'b1;
    core_config = '0;
    apb_config  = '0;
    wait_pclk(3);
  endtask

  // Both resets at their minimum from a random start, then each alone at its
  // minimum from a state left by random traffic
  task automatic run_reset_random();
    int          a;
    int          b;
    int          c;
    int          id;
    logic [31:0] errors;
    logic [31:0] symbols;
    load_case("config_change");
    pick_reset_symbols();
    a = reset_symbols[0];
    b = reset_symbols[1];
    c = reset_symbols[2];
    cycle_limit = 60000 + 8 * TURN_CYCLES;

    power_on_at_zero();
    wait_reload(core_release_edge);
    wait_pclk(STATUS_SETTLE);
    expect_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after power-on");
    expect_register(ADDRESS_CONFIG, 32'h0, 32'hFFFF_FFFF, "CONFIG after power-on");
    expect_register(ADDRESS_STATUS, 32'h4, STATUS_MASK, "STATUS after power-on");
    expect_register(ADDRESS_ERRORS, 32'h0, 32'hFFFF_FFFF, "ERRORS after power-on");
    expect_register(ADDRESS_SYMBOLS, 32'h0, 32'h0000_FFFF, "SYMBOLS after power-on");
    send_symbol(a, 0, id);
    wait_outputs();
    check_counters();

    // rst_n alone; the reload must carry the last value written
    random_traffic(2000 + random_below(2000));
    apb_write(ADDRESS_CONFIG, symbol_config(b));
    apb_config = symbol_config(b) & CONFIG_MASK;
    core_reset_refused(ADDRESS_STATUS);
    wait_reload(core_release_edge);
    check_counters();
    check_idle_status();
    expect_register(ADDRESS_CONFIG, apb_config, 32'hFFFF_FFFF, "CONFIG after a core reset");
    send_symbol(b, 0, id);
    wait_outputs();
    check_counters();

    // presetn alone; the traffic in flight goes on, and its outputs are not
    // compared
    random_traffic(2000 + random_below(2000));
    apb_reset_access(APB_READ, ADDRESS_CONFIG, '0);
    expect_register(ADDRESS_STATUS, 32'h0000_0004, 32'h0000_0004, "STATUS.CONFIG_LOADED after an APB reset");
    expect_register(ADDRESS_CONFIG, 32'h0, 32'hFFFF_FFFF, "CONFIG after an APB reset");
    close_frames();
    wait_cycles(TURN_CYCLES);
    ignore_outputs = 1'b0;
    wait_pclk(STATUS_SETTLE);
    apb_read(ADDRESS_ERRORS, errors);
    apb_read(ADDRESS_SYMBOLS, symbols);
    core_config_known = 1'b0;
    core_table        = -1;
    send_symbol(c, 0, id);
    wait_outputs();
    wait_pclk(STATUS_SETTLE);
    expect_register(ADDRESS_ERRORS, errors, 32'hFFFF_FFFF, "ERRORS after a symbol that followed an APB reset");
    expect_register(ADDRESS_SYMBOLS, symbols + 1, 32'h0000_FFFF, "SYMBOLS after a symbol that followed an APB reset");
  endtask

  // Resets in each cycle of the transfers between the clocks: the status
  // loop from clk to pclk, and the configuration reload from pclk to clk
  task automatic run_reset_crossings();
    int          id;
    int          b;
    load_case("config_change");
    pick_reset_symbols();
    b = reset_symbols[1];
    cycle_limit = 200000;
    power_on(1'b0, 0);
    write_config(symbol_config(b));

    // rst_n in each clk cycle of a status transfer that carries a new count;
    // the reset before it is aligned to pclk, so the offset alone moves it
    for (int offset = 0; offset < STATUS_CYCLES; offset++) begin
      align_pclk();
      core_reset(CORE_RESET_MIN, 1'b0);
      wait_reload(core_release_edge);
      short_table_frames(1 + offset % 3);
      expect_errors("before a core reset");
      align_pclk();
      wait_cycles(offset);
      core_reset_refused(ADDRESS_ERRORS);
      wait_reload(core_release_edge);
      expect_errors($sformatf("after a core reset %0d cycles into the status loop", offset));
    end

    // presetn, and both resets, in each pclk cycle of a status transfer;
    // snapshots must go on
    for (int offset = 0; offset < 2 * STATUS_PCLK; offset++) begin
      align_pclk();
      core_reset(CORE_RESET_MIN, 1'b0);
      wait_reload(core_release_edge);
      short_table_frames(1 + offset % 3);
      expect_errors("before an APB reset");
      align_pclk();
      repeat (offset % STATUS_PCLK) @(posedge pclk);
      if (offset < STATUS_PCLK) begin
        apb_reset_access(APB_READ, ADDRESS_ERRORS, '0);
      end else begin
        both_resets(APB_RESET_MIN);
        wait_reload(core_release_edge);
      end
      short_table_frames(1);
      expect_errors($sformatf("after %s %0d pclk cycles into the status loop", (offset < STATUS_PCLK) ? "an APB reset" : "both resets", offset % STATUS_PCLK));
    end

    // rst_n in each clk cycle of the reload that follows a core reset
    for (int offset = 0; offset < RELOAD_CYCLES; offset++) begin
      if (offset % 8 == 0) write_config(symbol_config(reset_symbols[offset / 8 % 3]));
      align_pclk();
      core_reset(CORE_RESET_MIN, 1'b0);
      wait_cycles(offset);
      core_reset_refused(offset[0] ? ADDRESS_STATUS : ADDRESS_SYMBOLS);
      wait_reload(core_release_edge);
    end
    send_symbol(reset_symbols[(RELOAD_CYCLES - 1) / 8 % 3], 0, id);
    wait_outputs();

    // presetn, and both resets, in each pclk cycle of that reload
    for (int offset = 0; offset < 2 * RELOAD_PCLK; offset++) begin
      align_pclk();
      core_reset(CORE_RESET_MIN, 1'b0);
      repeat (offset % RELOAD_PCLK) @(posedge pclk);
      next_cycle();
      if (offset < RELOAD_PCLK) begin
        apb_reset_access(APB_READ, ADDRESS_CONFIG, '0);
        wait_reload(edge_count);
      end else begin
        both_resets(APB_RESET_MIN);
        wait_reload(core_release_edge);
      end
      core_config_known = 1'b0;
      expect_register(ADDRESS_CONFIG, 32'h0, 32'hFFFF_FFFF, "CONFIG after an APB reset during the reload");
      wait_pclk(STATUS_SETTLE);
      expect_register(ADDRESS_STATUS, 32'h4, STATUS_MASK, "STATUS after a reset during the reload");
    end

    // the configuration still goes through
    write_config(symbol_config(b));
    send_symbol(b, 0, id);
    check_end_state();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  localparam int RUN_COUNT = 15;

  string run_names [RUN_COUNT] = '{"workload", "back_to_back", "orders", "ptrs", "random_pilots", "config_change",
                                   "tables", "fallback", "framing", "apb", "resets", "reset_sweep",
                                   "reset_access", "reset_random", "reset_crossings"};
  int    run_number = -1;

  initial begin
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) random_state = (seed == 0) ? 32'h2545_F491 : seed;
    foreach (run_names[index]) begin
      if (run_names[index] == test_name) run_number = index;
    end
    if (run_number < 0) fail($sformatf("unknown test %s", test_name));

    // both resets from time zero, so that no assertion judges a random start
    if (test_name == "reset_random") begin
      rst_n   = 1'b0;
      presetn = 1'b0;
    end
  end

  task automatic finish_run();
    wait_outputs();
    if (!failed) begin
      $display("%s: %0d symbols compared in %0d cycles", test_name, symbols_checked, edge_count);
      if (symbols_checked != 0) begin
        $display("FIGURE lanes %0d", LANES);
        $display("FIGURE latency_cycles %0d", latency_seen);
      end
      $display("BENCH PASS");
    end
    $finish(0);
  endtask

  // Each run has its own process, which keeps the generated code of any one
  // process small.
  initial begin next_cycle(); if (run_number == 0)  begin run_workload();                             finish_run(); end end
  initial begin next_cycle(); if (run_number == 1)  begin run_back_to_back();                         finish_run(); end end
  initial begin next_cycle(); if (run_number == 2)  begin run_orders();                               finish_run(); end end
  initial begin next_cycle(); if (run_number == 3)  begin run_ptrs();                                 finish_run(); end end
  initial begin next_cycle(); if (run_number == 4)  begin run_case_in_sequence("random_pilots", 25);  finish_run(); end end
  initial begin next_cycle(); if (run_number == 5)  begin run_config_change();                        finish_run(); end end
  initial begin next_cycle(); if (run_number == 6)  begin run_tables();                               finish_run(); end end
  initial begin next_cycle(); if (run_number == 7)  begin run_fallback();                             finish_run(); end end
  initial begin next_cycle(); if (run_number == 8)  begin run_framing();                              finish_run(); end end
  initial begin next_cycle(); if (run_number == 9)  begin run_apb();                                  finish_run(); end end
  initial begin next_cycle(); if (run_number == 10) begin run_resets();                               finish_run(); end end
  initial begin next_cycle(); if (run_number == 11) begin run_reset_sweep();                          finish_run(); end end
  initial begin next_cycle(); if (run_number == 12) begin run_reset_access();                         finish_run(); end end
  initial begin next_cycle(); if (run_number == 13) begin run_reset_random();                         finish_run(); end end
  initial begin next_cycle(); if (run_number == 14) begin run_reset_crossings();                      finish_run(); end end

endmodule
