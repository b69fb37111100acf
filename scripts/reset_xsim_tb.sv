// ============================================================================
// reset_xsim_tb.sv
// Unknown outputs after reset, four-state
// ============================================================================

`timescale 1ns / 1ps

module reset_xsim_tb;

  localparam int          CORE_RESET_CYCLES = 32;
  localparam int          APB_RESET_CYCLES  = 4;
  localparam int          IDLE_CYCLES       = 40;
  localparam int          TAIL_CYCLES       = 30;
  localparam logic [31:0] IDENTIFIER        = 32'h504E_4301;

  logic        clk     = 1'b0;
  logic        pclk    = 1'b0;
  logic        rst_n   = 1'b0;
  logic        presetn = 1'b0;
  logic [11:0] paddr   = 12'd0;
  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite  = 1'b0;

  wire         s_grid_tready;
  wire         s_chan_tready;
  wire         m_sym_tvalid;
  wire  [55:0] m_sym_tdata;
  wire         m_sym_tlast;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire  [15:0] scan_out;

  // Streams idle, functional mode
  pnc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_grid_tvalid (1'b0),
    .s_grid_tready (s_grid_tready),
    .s_grid_tdata  (48'd0),
    .s_grid_tuser  (4'd0),
    .s_grid_tlast  (1'b0),
    .s_chan_tvalid (1'b0),
    .s_chan_tready (s_chan_tready),
    .s_chan_tdata  (96'd0),
    .s_chan_tlast  (1'b0),
    .m_sym_tvalid  (m_sym_tvalid),
    .m_sym_tdata   (m_sym_tdata),
    .m_sym_tlast   (m_sym_tlast),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (32'd0),
    .pstrb         (4'd0),
    .pprot         (3'd0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Clocks, pclk offset so that no edges coincide
  always #0.5 clk = ~clk;
  initial begin
    #0.3;
    forever #5 pclk = ~pclk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int failures = 0;
  bit reported [10];
  bit core_released = 1'b0;
  bit apb_released  = 1'b0;
  bit read_idle     = 1'b0;

  task automatic expect_known(int index, string name, logic [31:0] value);
    if ((^value) === 1'bx) begin
      failures++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        $display("XSIM FAIL %s is %0b at %0.1f ns", name, value, $realtime);
      end
    end
  endtask

  task automatic expect_low(int index, string name, logic value);
    if (value !== 1'b0) begin
      failures++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        $display("XSIM FAIL %s is %0b in core reset at %0.1f ns", name, value, $realtime);
      end
    end
  endtask

  // The handshake outputs are gated by the reset itself, so they are low
  // from its first cycle on
  always @(negedge clk) begin
    if (!core_released) begin
      expect_low(0, "s_grid_tready", s_grid_tready);
      expect_low(1, "s_chan_tready", s_chan_tready);
      expect_low(2, "m_sym_tvalid",  m_sym_tvalid);
    end else begin
      expect_known(0, "s_grid_tready", s_grid_tready);
      expect_known(1, "s_chan_tready", s_chan_tready);
      expect_known(2, "m_sym_tvalid",  m_sym_tvalid);
      expect_known(3, "m_sym_tlast",   m_sym_tlast);
      expect_known(4, "scan_out",      scan_out);
    end
  end

  always @(negedge pclk) begin
    if (apb_released) begin
      expect_known(5, "pready",  pready);
      expect_known(6, "pslverr", pslverr);
    end
    if (read_idle) begin
      expect_known(7, "prdata", prdata);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Both resets from time zero for exactly their minimum lengths, released
  // just after an edge of their own clock
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #0.1 rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #1 presetn = 1'b1;
        apb_released = 1'b1;
      end
    join

    repeat (IDLE_CYCLES) @(posedge pclk);
    read_idle = 1'b1;

    // APB read of ID
    #1;
    psel    = 1'b1;
    paddr   = 12'h000;
    pwrite  = 1'b0;
    @(posedge pclk);
    #1 penable = 1'b1;
    @(posedge pclk);
    while (pready !== 1'b1) @(posedge pclk);
    if (prdata !== IDENTIFIER || pslverr !== 1'b0) begin
      failures++;
      $display("XSIM FAIL ID read returned %h with pslverr %b at %0.1f ns",
               prdata, pslverr, $realtime);
    end else begin
      $display("XSIM ID read %h at %0.1f ns", prdata, $realtime);
    end
    #1;
    psel    = 1'b0;
    penable = 1'b0;

    repeat (TAIL_CYCLES) @(posedge pclk);
    if (failures == 0) begin
      $display("XSIM PASS at %0.1f ns", $realtime);
    end else begin
      $display("XSIM FAIL %0d unknown samples", failures);
    end
    $finish;
  end

endmodule
