// ============================================================================
// pnc_factor.sv
// Toeplitz system factors into a double-buffered set
// ============================================================================

module pnc_factor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         buffer,
  input  logic [31:0]  tap_j0,
  input  logic [31:0]  tap_jp,
  input  logic [31:0]  tap_jm,
  output logic         done,
  output logic [431:0] buffer0_m,
  output logic [383:0] buffer0_g,
  output logic [383:0] buffer0_l,
  output logic [431:0] buffer1_m,
  output logic [383:0] buffer1_g,
  output logic [383:0] buffer1_l
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Each position takes 20 cycles, position 11 first; a 13th round only
  // finishes g and l of position 0. A product lands in its register two
  // cycles after issue. Results for bc, g and l are held one more cycle
  // before the write, so the last write and done come at tail phase 6.
  localparam logic [4:0] PHASE_T_RE    = 5'd0;
  localparam logic [4:0] PHASE_T_IM    = 5'd1;
  localparam logic [4:0] PHASE_N       = 5'd4;
  localparam logic [4:0] PHASE_FINISH  = 5'd6;
  localparam logic [4:0] PHASE_DIVIDE  = 5'd7;
  localparam logic [4:0] PHASE_SIDE    = 5'd8;
  localparam logic [4:0] PHASE_M       = 5'd17;
  localparam logic [4:0] PHASE_LAST    = 5'd19;
  localparam logic [3:0] ROUND_TAIL    = 4'd12;

  // Result destinations, carried down the pipeline with each issue
  localparam logic [3:0] DEST_NONE     = 4'd0;
  localparam logic [3:0] DEST_BC_RE    = 4'd1;
  localparam logic [3:0] DEST_BC_IM    = 4'd2;
  localparam logic [3:0] DEST_D_RE     = 4'd3;
  localparam logic [3:0] DEST_D_IM     = 4'd4;
  localparam logic [3:0] DEST_NORM     = 4'd5;
  localparam logic [3:0] DEST_M        = 4'd6;
  localparam logic [3:0] DEST_G_LOW    = 4'd7;
  localparam logic [3:0] DEST_G_HIGH   = 4'd8;
  localparam logic [3:0] DEST_L_LOW    = 4'd9;
  localparam logic [3:0] DEST_L_HIGH   = 4'd10;

  // One-hot operand selects
  localparam int X_BC          = 0;
  localparam int X_B           = 1;
  localparam int X_C           = 2;
  localparam int X_D           = 3;
  localparam int Y_M           = 0;
  localparam int Y_M_CROSSED   = 1;
  localparam int Y_C           = 2;
  localparam int Y_C_CROSSED   = 3;
  localparam int Y_D           = 4;

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic logic signed [15:0] saturate_16(input logic signed [37:0] value);
    if (value > 38'sd32767) begin
      return 16'sh7fff;
    end else if (value < -38'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [17:0] saturate_18(input logic signed [37:0] value);
    if (value > 38'sd131071) begin
      return 18'sh1ffff;
    end else if (value < -38'sd131072) begin
      return 18'sh20000;
    end
    return value[17:0];
  endfunction

  // Products reach post-processing with 2^(shift-1) already added, so the
  // round half away from zero only takes 1 off at a negative tie
  function automatic logic signed [37:0] unbias_shift(input logic signed [37:0] biased, input int shift);
    logic signed [37:0] high;
    logic               tie;
    logic               negative;
    high     = biased >>> shift;
    tie      = ((biased & ((38'sd1 <<< shift) - 38'sd1)) == 38'sd0);
    negative = biased[37] || (high == 38'sd0);
    return high - $signed({37'd0, tie && negative});
  endfunction

  typedef struct packed {
    logic [37:0] carry;
    logic [37:0] sum;
  } carry_save_t;

  function automatic carry_save_t carry_save(input logic [37:0] first, input logic [37:0] second,
                                             input logic [37:0] third);
    carry_save_t result;
    result.sum   = first ^ second ^ third;
    result.carry = ((first & second) | (first & third) | (second & third)) << 1;
    return result;
  endfunction

  // ==========================================================================
  // Control
  // ==========================================================================

  logic       busy;
  logic [4:0] phase;
  logic [3:0] round;
  logic       tail;
  logic       target;
  logic       finish;

  assign tail   = (round == ROUND_TAIL);
  assign finish = busy && tail && (phase == PHASE_FINISH);

  // Next state
  logic       busy_next;
  logic [4:0] phase_next;
  logic [3:0] round_next;

  always_comb begin
    busy_next  = busy;
    phase_next = phase;
    round_next = round;
    if (start) begin
      busy_next  = 1'b1;
      phase_next = '0;
      round_next = '0;
    end else if (busy) begin
      if (finish) begin
        busy_next = 1'b0;
      end
      if (phase == PHASE_LAST) begin
        phase_next = '0;
        round_next = round + 4'd1;
      end else begin
        phase_next = phase + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      phase <= '0;
      round <= '0;
      done  <= 1'b0;
    end else begin
      busy  <= busy_next;
      phase <= phase_next;
      round <= round_next;
      done  <= finish;
    end
  end

  // ==========================================================================
  // Taps
  // ==========================================================================

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [15:0] c_re;
  logic signed [15:0] c_im;

  always_ff @(posedge clk) begin
    if (start) begin
      a_re   <= tap_j0[15:0];
      a_im   <= tap_j0[31:16];
      b_re   <= tap_jm[15:0];
      b_im   <= tap_jm[31:16];
      c_re   <= tap_jp[15:0];
      c_im   <= tap_jp[31:16];
      target <= buffer;
    end
  end

  // ==========================================================================
  // Operand issue
  // ==========================================================================

  logic signed [15:0] bc_re;
  logic signed [15:0] bc_im;
  logic signed [17:0] d_re;
  logic signed [17:0] d_im;
  logic signed [17:0] m_re;
  logic signed [17:0] m_im;
  logic        [35:0] norm;
  logic        [17:0] reciprocal;
  logic               reciprocal_done;

  // Issue decode, made a cycle early from the next control state
  logic       tail_next;
  logic [4:0] side_phase_next;
  logic [3:0] decode_x_select;
  logic [4:0] decode_y_select;
  logic       decode_negate;
  logic       decode_round_cmul;
  logic       decode_round_scale;
  logic [3:0] decode_dest;
  logic [3:0] decode_position;

  // Round r works on position 11 - r; g and l of position 11 - r + 1 are
  // formed in round r, at its start in the tail round
  assign tail_next       = (round_next == ROUND_TAIL);
  assign side_phase_next = tail_next ? phase_next : phase_next - PHASE_SIDE;

  // cmul left and right: (b, c) for bc, (bc, m) for t, (b, m) for g, (c, m) for l
  always_comb begin
    decode_x_select    = '0;
    decode_y_select    = '0;
    decode_negate      = 1'b0;
    decode_round_cmul  = 1'b0;
    decode_round_scale = 1'b0;
    decode_dest        = DEST_NONE;
    decode_position    = 4'd11 - round_next;
    if (busy_next) begin
      if (!tail_next && (phase_next == PHASE_T_RE || phase_next == PHASE_T_IM)) begin
        decode_negate     = !phase_next[0];
        decode_round_cmul = 1'b1;
        if (round_next == 4'd0) begin
          decode_x_select[X_B]         = 1'b1;
          decode_y_select[Y_C]         = !phase_next[0];
          decode_y_select[Y_C_CROSSED] = phase_next[0];
          decode_dest                  = phase_next[0] ? DEST_BC_IM : DEST_BC_RE;
        end else begin
          decode_x_select[X_BC]        = 1'b1;
          decode_y_select[Y_M]         = !phase_next[0];
          decode_y_select[Y_M_CROSSED] = phase_next[0];
          decode_dest                  = phase_next[0] ? DEST_D_IM : DEST_D_RE;
        end
      end else if (!tail_next && (phase_next == PHASE_N)) begin
        decode_x_select[X_D] = 1'b1;
        decode_y_select[Y_D] = 1'b1;
        decode_dest          = DEST_NORM;
      end else if (!tail_next && (phase_next == PHASE_M)) begin
        decode_y_select[Y_D] = 1'b1;
        decode_negate        = 1'b1;
        decode_round_scale   = 1'b1;
        decode_dest          = DEST_M;
      end else if ((round_next != 4'd0) && (side_phase_next < 5'd4)) begin
        decode_x_select[X_B]         = !side_phase_next[1];
        decode_x_select[X_C]         = side_phase_next[1];
        decode_y_select[Y_M]         = !side_phase_next[0];
        decode_y_select[Y_M_CROSSED] = side_phase_next[0];
        decode_negate                = !side_phase_next[0];
        decode_round_cmul            = 1'b1;
        decode_position              = 4'd12 - round_next;
        case (side_phase_next[1:0])
          2'd0:    decode_dest = DEST_G_LOW;
          2'd1:    decode_dest = DEST_G_HIGH;
          2'd2:    decode_dest = DEST_L_LOW;
          default: decode_dest = DEST_L_HIGH;
        endcase
      end
    end
  end

  logic [3:0] issue_x_select;
  logic [4:0] issue_y_select;
  logic       issue_negate;
  logic       issue_round_cmul;
  logic       issue_round_scale;
  logic [3:0] issue_dest;
  logic [3:0] issue_position;
  logic       divide_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_x_select    <= '0;
      issue_y_select    <= '0;
      issue_negate      <= 1'b0;
      issue_round_cmul  <= 1'b0;
      issue_round_scale <= 1'b0;
      issue_dest        <= DEST_NONE;
      issue_position    <= '0;
      divide_start      <= 1'b0;
    end else begin
      issue_x_select    <= decode_x_select;
      issue_y_select    <= decode_y_select;
      issue_negate      <= decode_negate;
      issue_round_cmul  <= decode_round_cmul;
      issue_round_scale <= decode_round_scale;
      issue_dest        <= decode_dest;
      issue_position    <= decode_position;
      divide_start      <= busy_next && !tail_next && (phase_next == PHASE_DIVIDE);
    end
  end

  // Operand multiplexers. The scale is the only issue with the reciprocal as
  // x, so issue_round_scale selects it. A select of its own would be a second
  // register with the same next state, which synthesis merges into this one.
  logic signed [18:0] operand_x [2];
  logic signed [17:0] operand_y [2];

  always_comb begin
    operand_x[0] = ({19{issue_x_select[X_BC]}}         & 19'(bc_re)) |
                   ({19{issue_x_select[X_B]}}          & 19'(b_re))  |
                   ({19{issue_x_select[X_C]}}          & 19'(c_re))  |
                   ({19{issue_x_select[X_D]}}          & 19'(d_re))  |
                   ({19{issue_round_scale}}            & {1'b0, reciprocal});
    operand_x[1] = ({19{issue_x_select[X_BC]}}         & 19'(bc_im)) |
                   ({19{issue_x_select[X_B]}}          & 19'(b_im))  |
                   ({19{issue_x_select[X_C]}}          & 19'(c_im))  |
                   ({19{issue_x_select[X_D]}}          & 19'(d_im))  |
                   ({19{issue_round_scale}}            & {1'b0, reciprocal});
    operand_y[0] = ({18{issue_y_select[Y_M]}}          & m_re)       |
                   ({18{issue_y_select[Y_M_CROSSED]}}  & m_im)       |
                   ({18{issue_y_select[Y_C]}}          & 18'(c_re))  |
                   ({18{issue_y_select[Y_C_CROSSED]}}  & 18'(c_im))  |
                   ({18{issue_y_select[Y_D]}}          & d_re);
    operand_y[1] = ({18{issue_y_select[Y_M]}}          & m_im)       |
                   ({18{issue_y_select[Y_M_CROSSED]}}  & m_re)       |
                   ({18{issue_y_select[Y_C]}}          & 18'(c_im))  |
                   ({18{issue_y_select[Y_C_CROSSED]}}  & 18'(c_re))  |
                   ({18{issue_y_select[Y_D]}}          & d_im);
  end

  // ==========================================================================
  // Multipliers
  // ==========================================================================

  // Booth rows invert their sign bit and take -2^(19+2i) into this
  // constant, so no row is sign-extended
  localparam logic [37:0] BOOTH_CONSTANT = 38'h35_5558_0000;

  logic [37:0] partial_sum   [2];
  logic [37:0] partial_carry [2];
  logic        stage1_scale;
  logic [3:0]  stage1_dest;
  logic [3:0]  stage1_position;

  // The issue stage forms the radix-4 Booth rows of x * y and reduces the
  // ten rows to carry-save form. Multiplier 1 negates its digits for p0 - p1,
  // and for the scale, where m_im is the rounded -p1.
  for (genvar k = 0; k < 2; k++) begin : g_multiplier
    logic [19:0] multiplicand;
    logic [18:0] multiplier;
    logic        negate;
    logic [8:0]  digit_negative;
    logic [37:0] rows    [10];
    logic [37:0] level_1 [7];
    logic [37:0] level_2 [5];
    logic [37:0] level_3 [4];
    logic [37:0] level_4 [3];

    assign multiplicand = 20'(operand_x[k]);
    assign multiplier   = {operand_y[k], 1'b0};
    assign negate       = (k == 1) && issue_negate;

    // Booth rows
    always_comb begin
      for (int digit = 0; digit < 9; digit++) begin
        logic [2:0]  bits;
        logic        one;
        logic        two;
        logic [19:0] selected;
        bits                  = multiplier[2*digit +: 3];
        one                   = bits[1] ^ bits[0];
        two                   = (bits == 3'b011) || (bits == 3'b100);
        digit_negative[digit] = bits[2] ^ negate;
        selected              = ({20{one}} & multiplicand) | ({20{two}} & (multiplicand << 1));
        selected              = selected ^ {20{digit_negative[digit]}};
        rows[digit]           = 38'({~selected[19], selected[18:0]}) << (2 * digit);
        if (digit > 0) begin
          rows[digit][2*digit-2] = digit_negative[digit-1];
        end
      end
      rows[9]     = BOOTH_CONSTANT;
      rows[9][16] = digit_negative[8];
      if (k == 0) begin
        rows[9][13] = issue_round_cmul;
      end
      rows[9][15] = issue_round_scale;
    end

    // Reduction, 10 to 2 rows
    always_comb begin
      {level_1[1], level_1[0]} = carry_save(rows[0], rows[1], rows[2]);
      {level_1[3], level_1[2]} = carry_save(rows[3], rows[4], rows[5]);
      {level_1[5], level_1[4]} = carry_save(rows[6], rows[7], rows[8]);
      level_1[6]               = rows[9];

      {level_2[1], level_2[0]} = carry_save(level_1[0], level_1[1], level_1[2]);
      {level_2[3], level_2[2]} = carry_save(level_1[3], level_1[4], level_1[5]);
      level_2[4]               = level_1[6];

      {level_3[1], level_3[0]} = carry_save(level_2[0], level_2[1], level_2[2]);
      level_3[2]               = level_2[3];
      level_3[3]               = level_2[4];

      {level_4[1], level_4[0]} = carry_save(level_3[0], level_3[1], level_3[2]);
      level_4[2]               = level_3[3];
    end

    always_ff @(posedge clk) begin
      {partial_carry[k], partial_sum[k]} <= carry_save(level_4[0], level_4[1], level_4[2]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_scale    <= 1'b0;
      stage1_dest     <= DEST_NONE;
      stage1_position <= '0;
    end else begin
      stage1_scale    <= issue_round_scale;
      stage1_dest     <= issue_dest;
      stage1_position <= issue_position;
    end
  end

  // The second stage adds p0 +/- p1 (p0 alone for the scale) and -p1, each
  // with its rounding bias
  logic [37:0]        second_rows [2];
  carry_save_t        pair_first;
  carry_save_t        pair_final;
  logic signed [37:0] product_pair;
  logic signed [37:0] product_im;
  logic [3:0]         stage2_dest;
  logic [3:0]         stage2_position;

  assign second_rows[0] = stage1_scale ? '0 : partial_sum[1];
  assign second_rows[1] = stage1_scale ? '0 : partial_carry[1];
  assign pair_first     = carry_save(partial_sum[0], partial_carry[0], second_rows[0]);
  assign pair_final     = carry_save(pair_first.sum, pair_first.carry, second_rows[1]);

  always_ff @(posedge clk) begin
    product_pair <= pair_final.sum + pair_final.carry;
    product_im   <= partial_sum[1] + partial_carry[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_dest     <= DEST_NONE;
      stage2_position <= '0;
    end else begin
      stage2_dest     <= stage1_dest;
      stage2_position <= stage1_position;
    end
  end

  // ==========================================================================
  // Post-processing
  // ==========================================================================

  logic signed [15:0] cmul_part;
  logic signed [17:0] m_re_part;
  logic signed [17:0] m_im_part;

  assign cmul_part = saturate_16(unbias_shift(product_pair, 14));
  assign m_re_part = saturate_18(unbias_shift(product_pair, 16));
  assign m_im_part = saturate_18(unbias_shift(product_im, 16));

  // d = sat(4a - sat(t)) with t = high - decrement. One adder forms
  // 4a - high + decrement as {a, decrement, !decrement} + ~high, and a t
  // outside 18 bits takes one of the two constant cases.
  logic signed [23:0] t_high;
  logic               t_decrement;
  logic               t_over;
  logic               t_under;
  logic signed [15:0] a_part;
  logic        [19:0] d_difference;
  logic signed [17:0] d_part;

  assign t_high       = product_pair[37:14];
  assign t_decrement  = (product_pair[13:0] == 14'd0) && (product_pair[37] || (t_high == 24'sd0));
  assign t_over       = (t_high > 24'sd131072) || ((t_high == 24'sd131072) && !t_decrement);
  assign t_under      = (t_high < -24'sd131072) || ((t_high == -24'sd131072) && t_decrement);
  assign a_part       = (stage2_dest == DEST_D_IM) ? a_im : a_re;
  assign d_difference = {{2{a_part[15]}}, a_part, t_decrement, !t_decrement} + ~t_high[19:0];

  always_comb begin
    if (t_over) begin
      d_part = saturate_18((38'(a_part) <<< 2) - 38'sd131071);
    end else if (t_under) begin
      d_part = saturate_18((38'(a_part) <<< 2) + 38'sd131072);
    end else begin
      d_part = saturate_18(38'($signed(d_difference)));
    end
  end

  // Write-back
  logic signed [15:0] cmul_result;
  logic [3:0]         stage3_dest;
  logic [3:0]         stage3_position;

  always_ff @(posedge clk) begin
    case (stage2_dest)
      DEST_BC_RE: begin
        cmul_result <= cmul_part;
        d_re        <= 18'(a_re) <<< 2;
      end
      DEST_BC_IM: begin
        cmul_result <= cmul_part;
        d_im        <= 18'(a_im) <<< 2;
      end
      DEST_D_RE: begin
        d_re <= d_part;
      end
      DEST_D_IM: begin
        d_im <= d_part;
      end
      DEST_NORM: begin
        norm <= product_pair[35:0];
      end
      DEST_M: begin
        m_re <= m_re_part;
        m_im <= m_im_part;
      end
      DEST_G_LOW, DEST_G_HIGH, DEST_L_LOW, DEST_L_HIGH: begin
        cmul_result <= cmul_part;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_dest     <= DEST_NONE;
      stage3_position <= '0;
    end else begin
      stage3_dest     <= stage2_dest;
      stage3_position <= stage2_position;
    end
  end

  // bc from the held result
  always_ff @(posedge clk) begin
    if (stage3_dest == DEST_BC_RE) begin
      bc_re <= cmul_result;
    end
    if (stage3_dest == DEST_BC_IM) begin
      bc_im <= cmul_result;
    end
  end

  // ==========================================================================
  // Reciprocal: round(2^48 / n) as (2^49 + n) / 2n, saturated to 18 bits
  // ==========================================================================

  pnc_divider #(
    .DIVIDEND_WIDTH (50),
    .DIVISOR_WIDTH  (37),
    .QUOTIENT_WIDTH (18)
  ) u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .dividend ({1'b1, 13'd0, norm}),
    .divisor  ({norm, 1'b0}),
    .done     (reciprocal_done),
    .quotient (reciprocal)
  );

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && busy));
      if (busy && !tail && (phase == PHASE_M)) begin
        assert (reciprocal_done);
      end
    end
  end

  // ==========================================================================
  // Factor sets
  // ==========================================================================

  logic [35:0] set_m [2][12];
  logic [31:0] set_g [2][12];
  logic [31:0] set_l [2][12];

  always_ff @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      for (int position = 0; position < 12; position++) begin
        if ((target == 1'(set)) && (stage2_dest == DEST_M) && (stage2_position == 4'(position))) begin
          set_m[set][position] <= {m_im_part, m_re_part};
        end
        if ((target == 1'(set)) && (stage3_position == 4'(position))) begin
          case (stage3_dest)
            DEST_G_LOW:  set_g[set][position][15:0]  <= cmul_result;
            DEST_G_HIGH: set_g[set][position][31:16] <= cmul_result;
            DEST_L_LOW:  set_l[set][position][15:0]  <= cmul_result;
            DEST_L_HIGH: set_l[set][position][31:16] <= cmul_result;
            default: begin
            end
          endcase
        end
      end
    end
  end

  for (genvar i = 0; i < 12; i++) begin : g_flatten
    assign buffer0_m[36*i +: 36] = set_m[0][i];
    assign buffer0_g[32*i +: 32] = set_g[0][i];
    assign buffer0_l[32*i +: 32] = set_l[0][i];
    assign buffer1_m[36*i +: 36] = set_m[1][i];
    assign buffer1_g[32*i +: 32] = set_g[1][i];
    assign buffer1_l[32*i +: 32] = set_l[1][i];
  end

endmodule
