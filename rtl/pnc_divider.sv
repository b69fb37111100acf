// ============================================================================
// pnc_divider.sv
// Radix-4 restoring divider with saturated quotient
// ============================================================================

module pnc_divider #(
  parameter int DIVIDEND_WIDTH = 56,
  parameter int DIVISOR_WIDTH  = 37,
  parameter int QUOTIENT_WIDTH = 15
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic                      done,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  // An odd quotient width is divided as 2X / Y with one extra quotient bit,
  // which is dropped at the end: floor(floor(2X / Y) / 2) = floor(X / Y).
  localparam int EVEN_WIDTH     = QUOTIENT_WIDTH + (QUOTIENT_WIDTH % 2);
  localparam int EXTRA_BIT      = EVEN_WIDTH - QUOTIENT_WIDTH;
  localparam int SHIFTED_WIDTH  = DIVIDEND_WIDTH + EXTRA_BIT;
  localparam int HIGH_WIDTH     = SHIFTED_WIDTH - EVEN_WIDTH;
  localparam int STEPS          = EVEN_WIDTH / 2;
  localparam int TRIAL_WIDTH    = DIVISOR_WIDTH + 3;
  localparam int COUNT_WIDTH    = $clog2(STEPS + 1);

  logic [SHIFTED_WIDTH-1:0] shifted;
  logic [HIGH_WIDTH-1:0]    dividend_high;
  logic                     saturate_next;

  logic                      busy;
  logic [COUNT_WIDTH-1:0]    steps_left;
  logic                      saturate;
  logic [DIVISOR_WIDTH-1:0]  remainder;
  logic [EVEN_WIDTH-1:0]     dividend_low;
  logic [DIVISOR_WIDTH-1:0]  divisor_1;
  logic [DIVISOR_WIDTH+1:0]  divisor_3;
  logic [EVEN_WIDTH-1:0]     partial;

  logic [TRIAL_WIDTH-1:0] trial;
  logic [TRIAL_WIDTH-1:0] minus_1;
  logic [TRIAL_WIDTH-1:0] minus_2;
  logic [TRIAL_WIDTH-1:0] minus_3;
  logic [1:0]             digit;
  logic [DIVISOR_WIDTH-1:0] next_remainder;

  // Saturation test
  assign shifted       = SHIFTED_WIDTH'(dividend) << EXTRA_BIT;
  assign dividend_high = shifted[SHIFTED_WIDTH-1:EVEN_WIDTH];
  assign saturate_next = ({{DIVISOR_WIDTH{1'b0}}, dividend_high} >= {{HIGH_WIDTH{1'b0}}, divisor});

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      steps_left <= '0;
      done       <= 1'b0;
    end else begin
      done <= busy && (steps_left == COUNT_WIDTH'(1));
      if (start) begin
        busy       <= 1'b1;
        steps_left <= COUNT_WIDTH'(STEPS);
      end else if (busy) begin
        steps_left <= steps_left - COUNT_WIDTH'(1);
        if (steps_left == COUNT_WIDTH'(1)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // Trial subtractions
  assign trial   = {1'b0, remainder, dividend_low[EVEN_WIDTH-1 -: 2]};
  assign minus_1 = trial - TRIAL_WIDTH'(divisor_1);
  assign minus_2 = trial - (TRIAL_WIDTH'(divisor_1) << 1);
  assign minus_3 = trial - TRIAL_WIDTH'(divisor_3);

  always_comb begin
    if (!minus_3[TRIAL_WIDTH-1]) begin
      digit          = 2'd3;
      next_remainder = minus_3[DIVISOR_WIDTH-1:0];
    end else if (!minus_2[TRIAL_WIDTH-1]) begin
      digit          = 2'd2;
      next_remainder = minus_2[DIVISOR_WIDTH-1:0];
    end else if (!minus_1[TRIAL_WIDTH-1]) begin
      digit          = 2'd1;
      next_remainder = minus_1[DIVISOR_WIDTH-1:0];
    end else begin
      digit          = 2'd0;
      next_remainder = trial[DIVISOR_WIDTH-1:0];
    end
  end

  // Datapath
  always_ff @(posedge clk) begin
    if (start) begin
      saturate     <= saturate_next;
      remainder    <= DIVISOR_WIDTH'(dividend_high);
      dividend_low <= shifted[EVEN_WIDTH-1:0];
      divisor_1    <= divisor;
      divisor_3    <= (DIVISOR_WIDTH+2)'(divisor) + ((DIVISOR_WIDTH+2)'(divisor) << 1);
    end else if (busy) begin
      remainder    <= next_remainder;
      dividend_low <= dividend_low << 2;
      partial      <= {partial[EVEN_WIDTH-3:0], digit};
    end
  end

  assign quotient = saturate ? {QUOTIENT_WIDTH{1'b1}} : QUOTIENT_WIDTH'(partial >> EXTRA_BIT);

endmodule
