// ============================================================================
// pnc_cmul_round.sv
// Carry-save sum rounded, offset and saturated
// ============================================================================

module pnc_cmul_round #(
  parameter int WIDTH  = 34,
  parameter int SHIFT  = 16,
  parameter int KEEP   = 18,
  parameter int ADDEND = 16,
  parameter bit OFFSET = 1'b1,
  parameter int OUT    = 16
) (
  input  logic [WIDTH-1:0]  sum,
  input  logic [WIDTH-1:0]  carry,
  input  logic [ADDEND-1:0] addend,
  output logic [KEEP-1:0]   total_plain,
  output logic [KEEP-1:0]   total_up,
  output logic              round_up,
  output logic [OUT-1:0]    result
);

  // The rows hold Y = X + 2^(SHIFT-1) - 1, so floor(Y / 2^SHIFT) is X
  // rounded with ties toward zero. A tie (low bits all ones) of a positive X
  // is bumped by one, which rounds ties away from zero. A tie leaves no
  // carry out of the low bits, so the bump and that carry never meet.
  logic [SHIFT-1:0] low_sum;
  logic [SHIFT-1:0] low_carry;
  logic             low_ones;
  logic [SHIFT:0]   low_total;
  logic [KEEP-1:0]  high_sum;
  logic [KEEP-1:0]  high_carry;

  assign low_sum    = sum[SHIFT-1:0];
  assign low_carry  = carry[SHIFT-1:0];
  assign low_ones   = &(low_sum ^ low_carry);
  assign low_total  = {1'b0, low_sum} + {1'b0, low_carry};
  assign high_sum   = sum[SHIFT +: KEEP];
  assign high_carry = carry[SHIFT +: KEEP];

  // Offset added in carry-save form
  logic [KEEP-1:0] first;
  logic [KEEP-1:0] second;

  if (OFFSET) begin : g_offset
    logic [KEEP-1:0] addend_wide;

    assign addend_wide = KEEP'(signed'(addend));
    assign first       = high_sum ^ high_carry ^ addend_wide;
    assign second      = ((high_sum & high_carry) | (high_sum & addend_wide)
                         | (high_carry & addend_wide)) << 1;
  end else begin : g_plain
    assign first  = high_sum;
    assign second = high_carry;
  end

  // Sklansky prefix carries, shared by the sum and the sum plus one
  function automatic int prefix_levels();
    int levels;
    levels = 0;
    while ((1 << levels) < KEEP) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = prefix_levels();

  logic [KEEP-1:0] propagate;
  logic [KEEP-1:0] group_generate  [LEVELS+1];
  logic [KEEP-1:0] group_propagate [LEVELS+1];

  assign propagate          = first ^ second;
  assign group_generate[0]  = first & second;
  assign group_propagate[0] = propagate;

  for (genvar level = 0; level < LEVELS; level++) begin : g_prefix
    for (genvar bit_index = 0; bit_index < KEEP; bit_index++) begin : g_bit
      localparam int LOWER = ((bit_index >> level) << level) - 1;

      if ((bit_index >> level) % 2 == 1) begin : g_merge
        assign group_generate[level+1][bit_index] = group_generate[level][bit_index]
          | (group_propagate[level][bit_index] & group_generate[level][LOWER]);
        assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index]
          & group_propagate[level][LOWER];
      end else begin : g_keep
        assign group_generate[level+1][bit_index]  = group_generate[level][bit_index];
        assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index];
      end
    end
  end

  // Sign of hi(Y) for the tie test; without an offset it is the plain sum
  logic [KEEP-1:0] carry_in_plain;
  logic            high_negative;
  logic            tie;

  assign carry_in_plain = {group_generate[LEVELS][KEEP-2:0], 1'b0};

  if (OFFSET) begin : g_sign
    logic [KEEP-1:0] high_plain;

    assign high_plain    = high_sum + high_carry;
    assign high_negative = high_plain[KEEP-1];
  end else begin : g_sign_shared
    assign high_negative = propagate[KEEP-1] ^ carry_in_plain[KEEP-1];
  end

  assign tie      = low_ones & ~high_negative;
  assign round_up = low_total[SHIFT] | tie;

  // Both sums are saturated in parallel; the late round bit only selects
  logic [OUT-1:0]  result_plain;
  logic [OUT-1:0]  result_up;

  assign total_plain = propagate ^ carry_in_plain;
  assign total_up    = propagate ^ (carry_in_plain | {group_propagate[LEVELS][KEEP-2:0], 1'b1});

  function automatic logic [OUT-1:0] saturate(logic [KEEP-1:0] value);
    if ((value[KEEP-1:OUT-1] == '0) || (value[KEEP-1:OUT-1] == '1)) begin
      return value[OUT-1:0];
    end
    return value[KEEP-1] ? {1'b1, {(OUT-1){1'b0}}} : {1'b0, {(OUT-1){1'b1}}};
  endfunction

  assign result_plain = saturate(total_plain);
  assign result_up    = saturate(total_up);
  assign result       = round_up ? result_up : result_plain;

endmodule
