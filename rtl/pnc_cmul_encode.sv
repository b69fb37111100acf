// ============================================================================
// pnc_cmul_encode.sv
// Radix-4 Booth digits of a signed operand
// ============================================================================

module pnc_cmul_encode #(
  parameter int BITS = 16
) (
  input  logic [BITS-1:0]       value,
  output logic [3*BITS/2-1:0]   digits
);

  localparam int DIGITS = BITS / 2;

  logic [BITS:0] extended;

  assign extended = {value, 1'b0};

  // Digit layout {neg, two, one}. Flipping every neg bit gives the digits
  // of -value, a zero digit included, because each row adds neg at its LSB.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high   = extended[2*digit+2];
    assign middle = extended[2*digit+1];
    assign low    = extended[2*digit];

    assign digits[3*digit]   = middle ^ low;
    assign digits[3*digit+1] = (high & ~middle & ~low) | (~high & middle & low);
    assign digits[3*digit+2] = high;
  end

endmodule
