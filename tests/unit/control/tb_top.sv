// ============================================================================
// tb_top.sv
// Top-level wiring: schedule, latency and output framing
// ============================================================================

`timescale 1ns / 1ps

module tb_top;

  parameter int LANES = 2;

  localparam int GROUP_CYCLES = 48 / LANES;
  localparam int LATENCY      = 800 + 75 * GROUP_CYCLES;
  localparam int OCCUPANCY    = 137 * GROUP_CYCLES + 448;
  localparam int BEATS        = 1584;
  localparam int SYMBOLS      = 3;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        s_grid_tvalid = 1'b0;
  logic        s_grid_tready;
  logic [47:0] s_grid_tdata = '0;
  logic [3:0]  s_grid_tuser = '0;
  logic        s_grid_tlast = 1'b0;
  logic        s_chan_tvalid = 1'b0;
  logic        s_chan_tready;
  logic [95:0] s_chan_tdata = '0;
  logic        s_chan_tlast = 1'b0;
  logic        m_sym_tvalid;
  logic [55:0] m_sym_tdata;
  logic        m_sym_tlast;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [15:0] scan_out;

  int          errors = 0;
  longint      cycle = 0;

  always #0.5 clk = ~clk;
  initial begin
    #2.7;
    forever #5 pclk = ~pclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  pnc_top #(
    .LANES (LANES)
  ) dut (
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
    .pprot         (3'd0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  task automatic fail(input string what);
    $display("FAIL %s at cycle %0d", what, cycle);
    errors++;
  endtask

  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    #1;
    paddr   = address;
    pwrite  = write;
    pwdata  = data;
    pstrb   = write ? 4'b1111 : 4'b0000;
    psel    = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    @(posedge pclk);
    read_data = prdata;
    error     = pslverr;
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  longint t0 [$];
  longint first_beat [$];
  int     beats = 0;
  int     frames = 0;

  always @(negedge clk) begin
    if (s_grid_tvalid && s_grid_tready && s_grid_tlast) begin
      t0.push_back(cycle);
    end
    if (m_sym_tvalid) begin
      if ($isunknown(m_sym_tdata) || $isunknown(m_sym_tlast)) begin
        fail("unknown output beat");
      end
      if (beats == 0) begin
        first_beat.push_back(cycle);
      end
      beats++;
      if (m_sym_tlast != (beats == BEATS)) begin
        fail($sformatf("tlast on beat %0d", beats));
      end
      if (m_sym_tlast) begin
        frames++;
        beats = 0;
      end
    end
    if (rst_n && $isunknown({m_sym_tvalid, s_grid_tready, s_chan_tready, scan_out})) begin
      fail("unknown control output");
    end
  end

  // ==========================================================================
  // Coarse clock gates
  // ==========================================================================

  // Every coarse gate is stopped before the first symbol and from eight group
  // periods after the last output beat, which leaves room for the drain. The
  // refit's gate is also stopped through output groups 2 to 59 of pass two.
  bit block_idle = 1'b0;
  bit refit_idle = 1'b0;

  always @(negedge clk) begin
    refit_idle = (beats >= 2 * 24) && (beats < 60 * 24);
  end

  always @(posedge dut.clk_group) begin
    if (block_idle) fail("stager and lane clock running while the block is idle");
  end

  always @(posedge dut.clk_refit) begin
    if (block_idle || refit_idle) fail($sformatf("refit clock running while the refit is idle (output beat %0d)", beats));
  end

  always @(posedge dut.clk_solver) begin
    if (block_idle) fail("tap solver clock running while the block is idle");
  end

  always @(posedge dut.clk_factor) begin
    if (block_idle) fail("factor clock running while the block is idle");
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] data;
  logic        error;

  initial begin
    repeat (40) @(posedge clk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (16) @(posedge clk);
    block_idle = 1'b1;
    repeat (4) @(posedge pclk);
    apb(1'b1, 12'h004, 32'h0000_0302, data, error);

    // One table, then symbols offered back to back
    @(posedge clk);
    #0.1;
    for (int beat = 0; beat < 132; beat++) begin
      s_chan_tvalid = 1'b1;
      s_chan_tdata  = {12'($urandom_range(40)), 12'(600 + $urandom_range(100)),
                       12'($urandom_range(40)), 12'(900 + $urandom_range(100)),
                       12'($urandom_range(40)), 12'(600 + $urandom_range(100)),
                       12'($urandom_range(40)), 12'(900 + $urandom_range(100))};
      s_chan_tlast  = (beat == 131);
      do begin
        @(negedge clk);
      end while (!s_chan_tready);
      @(posedge clk);
      #0.1;
    end
    s_chan_tvalid = 1'b0;
    repeat (100) @(posedge clk);
    #0.1;
    block_idle = 1'b0;
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        s_grid_tvalid = 1'b1;
        s_grid_tdata  = {$urandom, $urandom};
        s_grid_tuser  = 4'($urandom);
        s_grid_tlast  = (beat == BEATS - 1);
        do begin
          @(negedge clk);
        end while (!s_grid_tready);
        @(posedge clk);
        #0.1;
      end
    end
    s_grid_tvalid = 1'b0;
    s_grid_tlast  = 1'b0;

    // Every symbol out
    while (frames < SYMBOLS && cycle < t0[SYMBOLS-1] + 2 * LATENCY) begin
      @(negedge clk);
    end
    if (frames != SYMBOLS) begin
      fail($sformatf("%0d of %0d symbols out", frames, SYMBOLS));
    end
    repeat (8 * GROUP_CYCLES) @(posedge clk);
    block_idle = 1'b1;
    for (int k = 0; k < SYMBOLS && k < first_beat.size(); k++) begin
      if (first_beat[k] - t0[k] != LATENCY) begin
        fail($sformatf("latency of symbol %0d: %0d", k, first_beat[k] - t0[k]));
      end
      if (k > 0 && t0[k] - t0[k-1] != OCCUPANCY) begin
        fail($sformatf("spacing of symbol %0d: %0d", k, t0[k] - t0[k-1]));
      end
    end
    repeat (20) @(posedge pclk);
    apb(1'b0, 12'h010, 32'd0, data, error);
    if (error || data != SYMBOLS) begin
      fail($sformatf("SYMBOLS register %0d, error %0d", data, error));
    end
    apb(1'b0, 12'h00C, 32'd0, data, error);
    if (error || data[23:0] != 0) begin
      fail($sformatf("ERRORS register 0x%08h", data));
    end
    $display("ERRORS 0x%08h", data);
    apb(1'b0, 12'h014, 32'd0, data, error);
    $display("TAP_J0 0x%08h, latency %0d", data, first_beat.size() > 0 ? first_beat[0] - t0[0] : -1);

    if (errors == 0) begin
      $display("PASS tb_top, LANES = %0d", LANES);
    end else begin
      $display("FAIL tb_top: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL tb_top: watchdog");
    $finish;
  end

endmodule
