// ============================================================================
// tb_regs.sv
// Register bank, APB responses and crossings
// ============================================================================

`timescale 1ns / 1ps

module tb_regs;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        core_rst_n;
  logic        apb_rst_n;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [1:0]  config_mod;
  logic        config_spacing;
  logic [3:0]  config_offset;
  logic        config_loaded;

  logic        status_table_valid = 1'b0;
  logic        status_busy = 1'b0;
  logic        status_last_fallback = 1'b0;
  logic [7:0]  status_grid_errors = '0;
  logic [7:0]  status_table_errors = '0;
  logic [7:0]  status_dropped = '0;
  logic [7:0]  status_fallbacks = '0;
  logic [15:0] status_symbols = '0;
  logic [31:0] status_tap_j0 = 32'h0000_4000;
  logic [31:0] status_tap_jp = '0;
  logic [31:0] status_tap_jm = '0;

  int          errors = 0;

  // Unrelated clocks: 1 ns and 10 ns with an odd phase
  always #0.5 clk = ~clk;
  initial begin
    #3.3;
    forever #5 pclk = ~pclk;
  end

  pnc_reset_sync u_rst_sync_core (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  pnc_reset_sync u_rst_sync_apb (
    .clk         (pclk),
    .async_rst_n (presetn),
    .sync_rst_n  (apb_rst_n)
  );

  pnc_regs dut (
    .pclk                 (pclk),
    .apb_rst_n            (apb_rst_n),
    .paddr                (paddr),
    .psel                 (psel),
    .penable              (penable),
    .pwrite               (pwrite),
    .pwdata               (pwdata),
    .pstrb                (pstrb),
    .prdata               (prdata),
    .pready               (pready),
    .pslverr              (pslverr),
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .config_mod           (config_mod),
    .config_spacing       (config_spacing),
    .config_offset        (config_offset),
    .config_loaded        (config_loaded),
    .status_table_valid   (status_table_valid),
    .status_busy          (status_busy),
    .status_last_fallback (status_last_fallback),
    .status_grid_errors   (status_grid_errors),
    .status_table_errors  (status_table_errors),
    .status_dropped       (status_dropped),
    .status_fallbacks     (status_fallbacks),
    .status_symbols       (status_symbols),
    .status_tap_j0        (status_tap_j0),
    .status_tap_jp        (status_tap_jp),
    .status_tap_jm        (status_tap_jm)
  );

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("FAIL %s: 0x%08h, expected 0x%08h at %0t", what, seen, expected, $time);
      errors++;
    end
  endtask

  // One transfer: setup phase, access phase, response sampled at its end
  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     input logic [3:0] strobe, output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    #1;
    paddr   = address;
    pwrite  = write;
    pwdata  = data;
    pstrb   = write ? strobe : 4'd0;
    psel    = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    @(posedge pclk);
    read_data = prdata;
    error     = pslverr;
    if (!pready) begin
      $display("FAIL pready low at %0t", $time);
      errors++;
    end
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input logic expect_error);
    logic [31:0] unused_data;
    logic        error;
    apb(1'b1, address, data, strobe, unused_data, error);
    check($sformatf("pslverr of write 0x%03h", address), {31'd0, error}, {31'd0, expect_error});
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected,
                          input logic expect_error);
    logic [31:0] data;
    logic        error;
    apb(1'b0, address, 32'd0, 4'd0, data, error);
    check($sformatf("pslverr of read 0x%03h", address), {31'd0, error}, {31'd0, expect_error});
    check($sformatf("prdata of 0x%03h", address), data, expect_error ? 32'd0 : expected);
  endtask

  function automatic logic [31:0] core_config();
    return {20'd0, config_offset, 3'd0, config_spacing, 2'd0, config_mod};
  endfunction

  // Crossing bound: two synchronizers each way and a pclk-side start, well inside 100 clk
  task automatic wait_core_config(input logic [31:0] expected);
    int cycles;
    cycles = 0;
    while ((core_config() !== expected || !config_loaded) && cycles < 100) begin
      @(posedge clk);
      cycles++;
    end
    check("core configuration", core_config(), expected);
    check("configuration loaded", {31'd0, config_loaded}, 32'd1);
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  // The APB side leaves reset two pclk cycles after presetn, through its synchronizer
  task automatic apb_reset(input int cycles);
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #1;
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] old_config;
  logic [31:0] new_config;
  logic [31:0] seen_config;
  logic [31:0] data;
  logic        error;
  int          refused = 0;

  initial begin
    repeat (40) @(posedge clk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    // Reset values, loaded into the core through the handshake
    apb_read(12'h000, 32'h504E_4301, 1'b0);
    apb_read(12'h004, 32'h0000_0000, 1'b0);
    wait_core_config(32'h0000_0000);
    apb_read(12'h008, 32'h0000_0004, 1'b0);
    apb_read(12'h014, 32'h0000_4000, 1'b0);

    // Byte lanes and refused writes
    apb_write(12'h004, 32'hFFFF_F713, 4'b0001, 1'b0);
    apb_read(12'h004, 32'h0000_0013, 1'b0);
    apb_write(12'h004, 32'h0000_0B00, 4'b0010, 1'b0);
    apb_read(12'h004, 32'h0000_0B13, 1'b0);
    apb_write(12'h004, 32'h0000_0C02, 4'b0011, 1'b1);
    apb_read(12'h004, 32'h0000_0B13, 1'b0);
    apb_write(12'h004, 32'h0000_0F02, 4'b0001, 1'b0);
    apb_read(12'h004, 32'h0000_0B02, 1'b0);
    wait_core_config(32'h0000_0B02);
    apb_write(12'h004, 32'h0000_0000, 4'b0000, 1'b0);
    apb_read(12'h004, 32'h0000_0B02, 1'b0);
    apb_write(12'h000, 32'h0000_0001, 4'b1111, 1'b1);
    apb_write(12'h008, 32'h0000_0001, 4'b1111, 1'b1);
    apb_write(12'h01C, 32'h0000_0001, 4'b1111, 1'b1);
    apb_write(12'h020, 32'h0000_0001, 4'b1111, 1'b1);
    apb_read(12'h020, 32'h0, 1'b1);
    apb_read(12'h002, 32'h0, 1'b1);
    apb_read(12'hFFC, 32'h0, 1'b1);
    apb_read(12'h404, 32'h0, 1'b1);

    // Status crossing
    status_table_valid   = 1'b1;
    status_busy          = 1'b1;
    status_last_fallback = 1'b1;
    status_grid_errors   = 8'h11;
    status_table_errors  = 8'h22;
    status_dropped       = 8'h33;
    status_fallbacks     = 8'h44;
    status_symbols       = 16'hBEEF;
    status_tap_j0        = 32'h1234_5678;
    status_tap_jp        = 32'h9ABC_DEF0;
    status_tap_jm        = 32'h0F1E_2D3C;
    repeat (8) @(posedge pclk);
    apb_read(12'h008, 32'h0000_000F, 1'b0);
    apb_read(12'h00C, 32'h4433_2211, 1'b0);
    apb_read(12'h010, 32'h0000_BEEF, 1'b0);
    apb_read(12'h014, 32'h1234_5678, 1'b0);
    apb_read(12'h018, 32'h9ABC_DEF0, 1'b0);
    apb_read(12'h01C, 32'h0F1E_2D3C, 1'b0);

    // Core reset alone after one and after two writes: the core reloads the programmed value
    for (int writes = 1; writes <= 2; writes++) begin
      for (int k = 0; k < writes; k++) begin
        apb_write(12'h004, 32'h0000_0700 | k, 4'b0011, 1'b0);
      end
      wait_core_config(32'h0000_0700 | (writes - 1));
      core_reset(32);
      check("loaded flag after core reset", {31'd0, config_loaded}, 32'd0);
      wait_core_config(32'h0000_0700 | (writes - 1));
    end

    // Core registers refused in core reset, CONFIG still served
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    apb_read(12'h008, 32'h0, 1'b1);
    apb_read(12'h01C, 32'h0, 1'b1);
    apb_read(12'h004, 32'h0000_0701, 1'b0);
    apb_write(12'h004, 32'h0000_0513, 4'b0011, 1'b0);
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    wait_core_config(32'h0000_0513);
    repeat (8) @(posedge pclk);
    apb_read(12'h00C, 32'h4433_2211, 1'b0);

    // APB reset alone: the core keeps its configuration, APB reads the reset value
    apb_reset(4);
    apb_read(12'h004, 32'h0000_0000, 1'b0);
    repeat (200) @(posedge clk);
    check("core configuration after APB reset", core_config(), 32'h0000_0513);
    apb_read(12'h010, 32'h0000_BEEF, 1'b0);
    apb_write(12'h004, 32'h0000_0202, 4'b0011, 1'b0);
    wait_core_config(32'h0000_0202);

    // Access in the first pclk cycle after presetn rises is refused, not lost
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #1;
    presetn = 1'b1;
    paddr   = 12'h004;
    pwrite  = 1'b1;
    pwdata  = 32'h0000_0903;
    pstrb   = 4'b0011;
    psel    = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    @(posedge pclk);
    check("pslverr of a write right after presetn", {31'd0, pslverr}, 32'd1);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    apb_read(12'h004, 32'h0000_0000, 1'b0);
    apb_write(12'h004, 32'h0000_0903, 4'b0011, 1'b0);
    apb_read(12'h004, 32'h0000_0903, 1'b0);
    wait_core_config(32'h0000_0903);

    // Core reset in every clk cycle of a configuration transfer
    for (int delay = 0; delay < 40; delay++) begin
      old_config = core_config();
      new_config = {20'd0, 4'(delay % 12), 3'd0, 1'(delay >> 2), 2'd0, 2'(delay)};
      fork
        apb_write(12'h004, new_config, 4'b0011, 1'b0);
        begin
          repeat (delay) @(posedge clk);
          core_reset(32);
        end
      join
      wait_core_config(new_config);
    end

    // APB reset in every pclk-phase of a transfer: the core holds the old or the new value
    for (int delay = 0; delay < 40; delay++) begin
      apb_write(12'h004, 32'h0000_0000, 4'b0011, 1'b0);
      wait_core_config(32'h0000_0000);
      new_config = {20'd0, 4'(1 + delay % 11), 3'd0, 1'b1, 2'd0, 2'(delay)};
      fork
        apb(1'b1, 12'h004, new_config, 4'b0011, data, error);
        begin
          repeat (20 + delay) @(posedge clk);
          #0.2;
          presetn = 1'b0;
          repeat (4) @(posedge pclk);
          #1;
          presetn = 1'b1;
        end
      join
      repeat (200) @(posedge clk);
      seen_config = core_config();
      if (error) begin
        check("core configuration after a refused write", seen_config, 32'h0000_0000);
      end else if (seen_config !== 32'h0000_0000 && seen_config !== new_config) begin
        $display("FAIL mixed configuration 0x%08h after APB reset, delay %0d", seen_config, delay);
        errors++;
      end
      refused = refused + int'(error);
      apb_read(12'h004, 32'h0000_0000, 1'b0);
    end

    if (refused == 0 || refused == 40) begin
      $display("FAIL APB reset sweep missed either outcome: %0d of 40 refused", refused);
      errors++;
    end

    // Both resets together from a busy state
    apb_write(12'h004, 32'h0000_0A01, 4'b0011, 1'b0);
    fork
      core_reset(32);
      apb_reset(4);
    join
    wait_core_config(32'h0000_0000);
    apb_read(12'h004, 32'h0000_0000, 1'b0);
    repeat (8) @(posedge pclk);
    apb_read(12'h008, 32'h0000_000F, 1'b0);

    if (errors == 0) begin
      $display("PASS tb_regs");
    end else begin
      $display("FAIL tb_regs: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("FAIL tb_regs: watchdog");
    $finish;
  end

endmodule
