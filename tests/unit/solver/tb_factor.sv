// ============================================================================
// tb_factor.sv
// Unit testbench of pnc_factor against model vectors
// ============================================================================

`timescale 1ns / 1ps

module tb_factor;

  localparam int WINDOW = 256;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         buffer;
  logic [31:0]  tap_j0;
  logic [31:0]  tap_jp;
  logic [31:0]  tap_jm;
  logic         done;
  logic [431:0] buffer0_m;
  logic [383:0] buffer0_g;
  logic [383:0] buffer0_l;
  logic [431:0] buffer1_m;
  logic [383:0] buffer1_g;
  logic [383:0] buffer1_l;

  pnc_factor dut (.*);

  always #0.5 clk = ~clk;

  longint fields [79];
  int     file;
  int     count;
  int     cases;
  int     errors;
  int     cycles_max;

  initial begin
    string        path;
    int           cycles;
    logic [431:0] expect_m;
    logic [383:0] expect_g;
    logic [383:0] expect_l;
    logic [1199:0] other_before;
    logic [1199:0] other_after;
    logic [1199:0] written;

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

    while (!$feof(file)) begin
      count = 0;
      for (int k = 0; k < 79; k++) begin
        count += $fscanf(file, "%d", fields[k]);
      end
      if (count != 79) begin
        break;
      end
      for (int i = 0; i < 12; i++) begin
        expect_m[36*i +: 36] = {fields[7 + 6*i + 1][17:0], fields[7 + 6*i][17:0]};
        expect_g[32*i +: 32] = {fields[7 + 6*i + 3][15:0], fields[7 + 6*i + 2][15:0]};
        expect_l[32*i +: 32] = {fields[7 + 6*i + 5][15:0], fields[7 + 6*i + 4][15:0]};
      end

      @(posedge clk);
      other_before = fields[0][0] ? {buffer0_m, buffer0_g, buffer0_l} : {buffer1_m, buffer1_g, buffer1_l};
      buffer <= fields[0][0];
      tap_j0 <= {fields[2][15:0], fields[1][15:0]};
      tap_jp <= {fields[4][15:0], fields[3][15:0]};
      tap_jm <= {fields[6][15:0], fields[5][15:0]};
      start  <= 1'b1;
      @(posedge clk);
      start  <= 1'b0;
      buffer <= 1'bx;
      tap_j0 <= 'x;
      tap_jp <= 'x;
      tap_jm <= 'x;
      cycles = 1;
      while (!done && cycles <= WINDOW) begin
        @(posedge clk);
        cycles++;
      end
      if (cycles > WINDOW) begin
        $display("MISMATCH case %0d: factors not done in %0d cycles", cases, WINDOW);
        errors++;
      end
      cycles_max = (cycles > cycles_max) ? cycles : cycles_max;

      written     = fields[0][0] ? {buffer1_m, buffer1_g, buffer1_l} : {buffer0_m, buffer0_g, buffer0_l};
      other_after = fields[0][0] ? {buffer0_m, buffer0_g, buffer0_l} : {buffer1_m, buffer1_g, buffer1_l};
      if (written !== {expect_m, expect_g, expect_l}) begin
        errors++;
        if (errors < 10) begin
          for (int i = 0; i < 12; i++) begin
            if (written[768 + 36*i +: 36] !== expect_m[36*i +: 36] || written[384 + 32*i +: 32] !== expect_g[32*i +: 32] ||
                written[32*i +: 32] !== expect_l[32*i +: 32]) begin
              $display("MISMATCH case %0d position %0d: m %h g %h l %h, expected %h %h %h", cases, i,
                       written[768 + 36*i +: 36], written[384 + 32*i +: 32], written[32*i +: 32],
                       expect_m[36*i +: 36], expect_g[32*i +: 32], expect_l[32*i +: 32]);
            end
          end
        end
      end
      if (cases > 1 && other_after !== other_before) begin
        $display("MISMATCH case %0d: the other buffer changed", cases);
        errors++;
      end
      cases++;
    end

    $display("cases %0d, factor cycles %0d", cases, cycles_max);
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
