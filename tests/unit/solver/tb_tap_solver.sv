// ============================================================================
// tb_tap_solver.sv
// Unit testbench of pnc_tap_solver against model vectors
// ============================================================================

`timescale 1ns / 1ps

module tb_tap_solver;

  localparam int PASS_ONE_WINDOW = 64;
  localparam int REFIT_WINDOW    = 192;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start_pass_one = 1'b0;
  logic [32:0] fit_a0;
  logic [65:0] fit_n0;
  logic [30:0] fit_ap;
  logic [63:0] fit_np;
  logic [67:0] fit_cp;
  logic [30:0] fit_am;
  logic [63:0] fit_nm;
  logic [67:0] fit_cm;
  logic        start_refit = 1'b0;
  logic [35:0] refit_a00;
  logic [35:0] refit_a11;
  logic [35:0] refit_a22;
  logic [73:0] refit_a01;
  logic [73:0] refit_a02;
  logic [73:0] refit_a12;
  logic [69:0] refit_b0;
  logic [69:0] refit_b1;
  logic [69:0] refit_b2;
  logic        done_pass_one;
  logic        done_refit;
  logic        fallback;
  logic [31:0] tap_j0;
  logic [31:0] tap_jp;
  logic [31:0] tap_jm;
  logic [31:0] refined_j0;
  logic [31:0] refined_jp;
  logic [31:0] refined_jm;

  pnc_tap_solver dut (.*);

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Vector fields
  // ==========================================================================

  longint fit [13];
  longint system [15];
  longint expect_one [7];
  longint expect_refit [7];
  int     file;
  int     fields;
  int     cases;
  int     errors;
  int     one_cycles_max;
  int     refit_cycles_max;

  function automatic logic [31:0] pack_tap(input longint re, input longint im);
    return {im[15:0], re[15:0]};
  endfunction

  task automatic check_taps(input string label, input int index, input longint expected [7], input logic fallback_seen,
                            input logic [31:0] j0, input logic [31:0] jp, input logic [31:0] jm);
    if (j0 !== pack_tap(expected[0], expected[1]) || jp !== pack_tap(expected[2], expected[3]) ||
        jm !== pack_tap(expected[4], expected[5]) || fallback_seen !== expected[6][0]) begin
      errors++;
      if (errors < 10) begin
        $display("MISMATCH %s case %0d: j0 %h jp %h jm %h fb %0d, expected %h %h %h %0d", label, index,
                 j0, jp, jm, fallback_seen, pack_tap(expected[0], expected[1]), pack_tap(expected[2], expected[3]),
                 pack_tap(expected[4], expected[5]), expected[6]);
      end
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin
    string path;
    int    cycles;
    logic  fallback_seen;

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
    if (refined_j0 !== 32'h0000_4000 || refined_jp !== 32'd0 || refined_jm !== 32'd0) begin
      $display("MISMATCH refined taps after reset: %h %h %h", refined_j0, refined_jp, refined_jm);
      errors++;
    end

    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d %d %d", fit[0], fit[1], fit[2], fit[3], fit[4], fit[5],
                       fit[6], fit[7], fit[8], fit[9], fit[10], fit[11], fit[12]);
      if (fields != 13) begin
        break;
      end
      for (int k = 0; k < 15; k++) begin
        fields = $fscanf(file, "%d", system[k]);
      end
      for (int k = 0; k < 7; k++) begin
        fields = $fscanf(file, "%d", expect_one[k]);
      end
      for (int k = 0; k < 7; k++) begin
        fields = $fscanf(file, "%d", expect_refit[k]);
      end

      // Pass-one solve; the fit sums are held until done, as the writer's snapshot is
      @(posedge clk);
      fit_a0         <= fit[0][32:0];
      fit_n0         <= {fit[2][32:0], fit[1][32:0]};
      fit_ap         <= fit[3][30:0];
      fit_np         <= {fit[5][31:0], fit[4][31:0]};
      fit_cp         <= {fit[7][33:0], fit[6][33:0]};
      fit_am         <= fit[8][30:0];
      fit_nm         <= {fit[10][31:0], fit[9][31:0]};
      fit_cm         <= {fit[12][33:0], fit[11][33:0]};
      start_pass_one <= 1'b1;
      @(posedge clk);
      start_pass_one <= 1'b0;
      cycles = 1;
      while (!done_pass_one && cycles <= PASS_ONE_WINDOW) begin
        @(posedge clk);
        cycles++;
      end
      fit_a0 <= 'x;
      fit_n0 <= 'x;
      fit_ap <= 'x;
      fit_np <= 'x;
      fit_cp <= 'x;
      fit_am <= 'x;
      fit_nm <= 'x;
      fit_cm <= 'x;
      fallback_seen = fallback;
      if (cycles > PASS_ONE_WINDOW) begin
        $display("MISMATCH case %0d: pass-one solve not done in %0d cycles", cases, PASS_ONE_WINDOW);
        errors++;
      end
      one_cycles_max = (cycles > one_cycles_max) ? cycles : one_cycles_max;
      check_taps("pass one", cases, expect_one, fallback_seen, tap_j0, tap_jp, tap_jm);

      // Refit solve from the same pass-one taps
      repeat (3) @(posedge clk);
      refit_a00   <= system[0][35:0];
      refit_a11   <= system[1][35:0];
      refit_a22   <= system[2][35:0];
      refit_a01   <= {system[4][36:0], system[3][36:0]};
      refit_a02   <= {system[6][36:0], system[5][36:0]};
      refit_a12   <= {system[8][36:0], system[7][36:0]};
      refit_b0    <= {system[10][34:0], system[9][34:0]};
      refit_b1    <= {system[12][34:0], system[11][34:0]};
      refit_b2    <= {system[14][34:0], system[13][34:0]};
      start_refit <= 1'b1;
      @(posedge clk);
      start_refit <= 1'b0;
      cycles = 1;
      while (!done_refit && cycles <= REFIT_WINDOW) begin
        @(posedge clk);
        cycles++;
      end
      fallback_seen = fallback;
      if (cycles > REFIT_WINDOW) begin
        $display("MISMATCH case %0d: refit solve not done in %0d cycles", cases, REFIT_WINDOW);
        errors++;
      end
      refit_cycles_max = (cycles > refit_cycles_max) ? cycles : refit_cycles_max;
      check_taps("refit", cases, expect_refit, fallback_seen, tap_j0, tap_jp, tap_jm);
      check_taps("refined", cases, expect_refit, fallback_seen, refined_j0, refined_jp, refined_jm);
      cases++;
    end

    $display("cases %0d, pass-one cycles %0d, refit cycles %0d", cases, one_cycles_max, refit_cycles_max);
    if (errors == 0 && cases > 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
