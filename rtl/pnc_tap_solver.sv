// ============================================================================
// pnc_tap_solver.sv
// Pass-one and refit tap solves with fallback
// ============================================================================

module pnc_tap_solver (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start_pass_one,
  input  logic [32:0] fit_a0,
  input  logic [65:0] fit_n0,
  input  logic [30:0] fit_ap,
  input  logic [63:0] fit_np,
  input  logic [67:0] fit_cp,
  input  logic [30:0] fit_am,
  input  logic [63:0] fit_nm,
  input  logic [67:0] fit_cm,

  input  logic        start_refit,
  input  logic [35:0] refit_a00,
  input  logic [35:0] refit_a11,
  input  logic [35:0] refit_a22,
  input  logic [73:0] refit_a01,
  input  logic [73:0] refit_a02,
  input  logic [73:0] refit_a12,
  input  logic [69:0] refit_b0,
  input  logic [69:0] refit_b1,
  input  logic [69:0] refit_b2,

  output logic        done_pass_one,
  output logic        done_refit,
  output logic        fallback,
  output logic [31:0] tap_j0,
  output logic [31:0] tap_jp,
  output logic [31:0] tap_jm,
  output logic [31:0] refined_j0,
  output logic [31:0] refined_jp,
  output logic [31:0] refined_jm
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [35:0] DMIN          = 36'd262144;
  localparam logic [55:0] J0_NORM_MIN   = 56'd150994944;
  localparam logic [16:0] SQRT2_SCALED  = 17'd46341;
  localparam logic [15:0] UNITY         = 16'd16384;
  localparam logic signed [15:0] SIDE_TAP_MAX = 16'sd2048;

  localparam logic [1:0]  INIT_ADD      = 2'd0;
  localparam logic [1:0]  INIT_ZERO     = 2'd1;
  localparam logic [1:0]  INIT_B        = 2'd2;

  // Pass-one steps, counted from the start cycle. A division takes its
  // operands at a PREP step (J0h in the start cycle itself), forms its
  // dividend one cycle later and starts the divider one cycle after that.
  localparam logic [5:0]  ONE_N0S       = 6'd7;
  localparam logic [5:0]  ONE_PREP_0    = 6'd9;
  localparam logic [5:0]  ONE_J0H       = 6'd11;
  localparam logic [5:0]  ONE_J0        = 6'd20;
  localparam logic [5:0]  ONE_PREP_P    = 6'd21;
  localparam logic [5:0]  ONE_J0_NORM   = 6'd25;
  localparam logic [5:0]  ONE_QP        = 6'd32;
  localparam logic [5:0]  ONE_PREP_M    = 6'd32;
  localparam logic [5:0]  ONE_JP        = 6'd39;
  localparam logic [5:0]  ONE_QM        = 6'd43;
  localparam logic [5:0]  ONE_JM        = 6'd50;
  localparam logic [5:0]  ONE_LAST      = 6'd51;

  // Residual issues R = N 2^14 - J0h C, Rp then Rm, eight each
  localparam logic [5:0]  ONE_RP_FIRST  = 6'd12;
  localparam logic [5:0]  ONE_RP_LAST   = 6'd19;
  localparam logic [5:0]  ONE_RM_FIRST  = 6'd23;
  localparam logic [5:0]  ONE_RM_LAST   = 6'd30;
  localparam logic [5:0]  ONE_CMUL_P    = 6'd33;
  localparam logic [5:0]  ONE_CMUL_M    = 6'd44;

  // Refit phases inside each 21-cycle tap period
  localparam logic [4:0]  FIT_WRITE     = 5'd9;
  localparam logic [4:0]  FIT_LATE      = 5'd10;
  localparam logic [4:0]  FIT_PREP      = 5'd19;
  localparam logic [4:0]  FIT_END       = 5'd20;
  localparam logic [4:0]  FIT_J0_NORM   = 5'd5;
  localparam logic [4:0]  FIT_LAST      = 5'd10;
  localparam logic [2:0]  FIT_TAPS      = 3'd6;

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  // Round half away from zero: (x + h - [x < 0]) >>> s
  function automatic logic signed [55:0] round_shift(input logic signed [55:0] value, input int shift);
    logic signed [55:0] half;
    half = 56'sd1 <<< (shift - 1);
    return (value + half - $signed({55'd0, value[55]})) >>> shift;
  endfunction

  function automatic logic signed [15:0] saturate_16(input logic signed [55:0] value);
    if (value > 56'sd32767) begin
      return 16'sh7fff;
    end else if (value < -56'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic side_tap_large(input logic [31:0] tap);
    logic signed [15:0] re;
    logic signed [15:0] im;
    re = tap[15:0];
    im = tap[31:16];
    return (re > SIDE_TAP_MAX) || (re < -SIDE_TAP_MAX) || (im > SIDE_TAP_MAX) || (im < -SIDE_TAP_MAX);
  endfunction

  // ==========================================================================
  // Control
  // ==========================================================================

  logic       one_busy;
  logic [5:0] one_step;
  logic       fit_busy;
  logic [4:0] fit_phase;
  logic [2:0] fit_period;
  logic [1:0] fit_row;
  logic [1:0] fit_previous_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      one_busy <= 1'b0;
      one_step <= '0;
    end else if (start_pass_one) begin
      one_busy <= 1'b1;
      one_step <= 6'd1;
    end else if (one_busy) begin
      one_step <= one_step + 6'd1;
      if (one_step == ONE_LAST) begin
        one_busy <= 1'b0;
      end
    end
  end

  // Period n holds the early and late products of tap n and the division of tap n - 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_busy   <= 1'b0;
      fit_phase  <= '0;
      fit_period <= '0;
      fit_row    <= '0;
    end else if (start_refit) begin
      fit_busy   <= 1'b1;
      fit_phase  <= '0;
      fit_period <= '0;
      fit_row    <= '0;
    end else if (fit_busy) begin
      if (fit_phase == FIT_END) begin
        fit_phase  <= '0;
        fit_period <= fit_period + 3'd1;
        fit_row    <= (fit_row == 2'd2) ? 2'd0 : fit_row + 2'd1;
      end else begin
        fit_phase <= fit_phase + 5'd1;
      end
      if ((fit_period == FIT_TAPS) && (fit_phase == FIT_LAST)) begin
        fit_busy <= 1'b0;
      end
    end
  end

  assign fit_previous_row = (fit_row == 2'd0) ? 2'd2 : fit_row - 2'd1;

  // Copies of the step count and of the phase parity for the operand
  // multiplexers; they are kept apart to hold register fanout within 24
  logic [5:0] issue_step;
  logic [5:0] side_step;
  logic [9:0] issue_half;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_step <= '0;
    end else if (start_pass_one) begin
      issue_step <= 6'd1;
    end else if (one_busy) begin
      issue_step <= issue_step + 6'd1;
    end
  end

  // Stops past ONE_LAST, so the residual steps need no busy term
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_step <= '0;
    end else if (start_pass_one) begin
      side_step <= 6'd1;
    end else if (one_busy) begin
      side_step <= side_step + 6'd1;
    end
  end

  // One parity copy for each two bits of the left operand
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_half <= '0;
    end else if (start_refit || (fit_busy && (fit_phase == FIT_END))) begin
      issue_half <= '0;
    end else if (fit_busy) begin
      issue_half <= ~issue_half;
    end
  end

  // ==========================================================================
  // Inputs
  // ==========================================================================

  logic        [32:0] a0;
  logic signed [32:0] n0_re;
  logic signed [32:0] n0_im;
  logic        [30:0] ap;
  logic signed [31:0] np_re;
  logic signed [31:0] np_im;
  logic signed [33:0] cp_re;
  logic signed [33:0] cp_im;
  logic        [30:0] am;
  logic signed [31:0] nm_re;
  logic signed [31:0] nm_im;
  logic signed [33:0] cm_re;
  logic signed [33:0] cm_im;

  // Fit sums, read in place while the grid writer holds its snapshot
  assign a0    = fit_a0;
  assign n0_re = fit_n0[32:0];
  assign n0_im = fit_n0[65:33];
  assign ap    = fit_ap;
  assign np_re = fit_np[31:0];
  assign np_im = fit_np[63:32];
  assign cp_re = fit_cp[33:0];
  assign cp_im = fit_cp[67:34];
  assign am    = fit_am;
  assign nm_re = fit_nm[31:0];
  assign nm_im = fit_nm[63:32];
  assign cm_re = fit_cm[33:0];
  assign cm_im = fit_cm[67:34];

  // Refit system, read in place while the refit holds it. Row 3 of the
  // right-hand side is the pass-one numerator of the side tap in work.
  logic        [35:0] diagonal [3];
  logic signed [36:0] upper_re [3];
  logic signed [36:0] upper_im [3];
  logic signed [34:0] rhs_re   [4];
  logic signed [34:0] rhs_im   [4];

  assign diagonal[0] = refit_a00;
  assign diagonal[1] = refit_a11;
  assign diagonal[2] = refit_a22;
  assign upper_re[0] = refit_a01[36:0];
  assign upper_im[0] = refit_a01[73:37];
  assign upper_re[1] = refit_a02[36:0];
  assign upper_im[1] = refit_a02[73:37];
  assign upper_re[2] = refit_a12[36:0];
  assign upper_im[2] = refit_a12[73:37];
  assign rhs_re[0]   = refit_b0[34:0];
  assign rhs_im[0]   = refit_b0[69:35];
  assign rhs_re[1]   = refit_b1[34:0];
  assign rhs_im[1]   = refit_b1[69:35];
  assign rhs_re[2]   = refit_b2[34:0];
  assign rhs_im[2]   = refit_b2[69:35];

  // ==========================================================================
  // Working taps
  // ==========================================================================

  logic signed [15:0] work_re [3];
  logic signed [15:0] work_im [3];
  logic signed [15:0] j0h_re;
  logic signed [15:0] j0h_im;
  logic signed [15:0] qp_re;
  logic signed [15:0] qp_im;
  logic signed [15:0] qm_re;
  logic signed [15:0] qm_im;
  logic signed [33:0] n0s_re;
  logic signed [33:0] n0s_im;
  logic signed [15:0] jp_re;
  logic signed [15:0] jp_im;
  logic signed [15:0] jm_re;
  logic signed [15:0] jm_im;
  logic               j0_small;
  logic               diagonal_small;

  // ==========================================================================
  // Multiply-accumulate issue
  // ==========================================================================

  logic               issue;
  logic signed [18:0] issue_a;
  logic signed [16:0] issue_b;
  logic               issue_im;
  logic               issue_negate;
  logic               issue_high;
  logic [1:0]         issue_init;

  logic [2:0]         product_index;
  logic [1:0]         column;
  logic               column_conj;
  logic [1:0]         pair;
  logic signed [36:0] entry_re;
  logic signed [36:0] entry_im;
  logic signed [36:0] entry_part;
  logic signed [15:0] column_part;
  logic               fit_early;
  logic               fit_late;

  // Entry A[row][column] of the refit system, conjugated below the diagonal
  always_comb begin
    fit_early     = fit_busy && (fit_phase < 5'd8) && (fit_period < FIT_TAPS);
    fit_late      = fit_busy && (fit_phase >= FIT_LATE) && (fit_phase < 5'd18) && (fit_period < FIT_TAPS);
    product_index = fit_early ? fit_phase[2:0] : 3'(fit_phase - FIT_LATE);
    if (fit_early) begin
      column = (fit_row == 2'd2) ? 2'd0 : fit_row + 2'd1;
    end else begin
      column = fit_previous_row;
    end
    column_conj = (column < fit_row);
    if ((fit_row == 2'd0 && column == 2'd1) || (fit_row == 2'd1 && column == 2'd0)) begin
      pair = 2'd0;
    end else if ((fit_row == 2'd0 && column == 2'd2) || (fit_row == 2'd2 && column == 2'd0)) begin
      pair = 2'd1;
    end else begin
      pair = 2'd2;
    end
    entry_re = upper_re[pair];
    entry_im = upper_im[pair];
    // Products: re*re -> re, im*im -> re, re*im -> im, im*re -> im
    entry_part  = product_index[1] ? entry_im : entry_re;
    column_part = (product_index[2] ^ product_index[1]) ? work_im[column] : work_re[column];
  end

  logic [1:0]         cmul_index;
  logic signed [15:0] cmul_q_re;
  logic signed [15:0] cmul_q_im;

  assign cmul_index = (issue_step < ONE_CMUL_M) ? 2'(issue_step - ONE_CMUL_P) : 2'(issue_step - ONE_CMUL_M);
  assign cmul_q_re  = (issue_step < ONE_CMUL_M) ? qp_re : qm_re;
  assign cmul_q_im  = (issue_step < ONE_CMUL_M) ? qp_im : qm_im;

  logic [2:0]         side_index;
  logic signed [33:0] side_cross_re;
  logic signed [33:0] side_cross_im;
  logic signed [33:0] side_part;

  // Operand selects are kept as nets between the step registers and the
  // operand multiplexers, which holds the fanout of those registers
  (* keep *) logic select_n0;
  (* keep *) logic select_n0_high;
  (* keep *) logic select_square;
  (* keep *) logic select_square_im;
  (* keep *) logic select_cmul;
  (* keep *) logic select_fit;
  (* keep *) logic [9:0] select_fit_high;
  (* keep *) logic select_side;
  (* keep *) logic select_side_minus;
  (* keep *) logic select_side_high;
  (* keep *) logic select_side_left_im;
  (* keep *) logic select_side_right_im;
  (* keep *) logic select_side_part_im;

  assign select_n0        = one_busy && (one_step >= 6'd1) && (one_step <= 6'd4);
  assign select_n0_high   = select_n0 && !one_step[0];
  assign select_square    = (one_busy && (one_step == 6'd21 || one_step == 6'd22)) ||
                            (fit_busy && (fit_period == FIT_TAPS) && (fit_phase == 5'd1 || fit_phase == 5'd2));
  assign select_square_im = select_square && (one_busy ? (one_step == 6'd22) : (fit_phase == 5'd2));
  assign select_cmul      = one_busy && (((issue_step >= ONE_CMUL_P) && (issue_step <= ONE_CMUL_P + 6'd3)) ||
                                         ((issue_step >= ONE_CMUL_M) && (issue_step <= ONE_CMUL_M + 6'd3)));
  assign select_fit       = fit_early || fit_late;
  assign select_fit_high  = {10{select_fit}} & issue_half;

  // R re = Nr 2^14 - J0hr Cr + J0hi Ci, R im = Ni 2^14 - J0hr Ci - J0hi Cr
  assign select_side          = ((side_step >= ONE_RP_FIRST) && (side_step <= ONE_RP_LAST)) ||
                                ((side_step >= ONE_RM_FIRST) && (side_step <= ONE_RM_LAST));
  assign select_side_minus    = (side_step >= ONE_RM_FIRST);
  assign select_side_high     = side_index[0];
  assign select_side_right_im = side_index[1];
  assign select_side_part_im  = side_index[2];
  assign select_side_left_im  = side_index[2] ^ side_index[1];

  // Residual issue k: half k[0], J0h term k[1], part k[2], with the part
  // reversed for Rm so that its im issues come first and acc_re still holds
  // |J0|^2 at ONE_J0_NORM
  assign side_index    = select_side_minus ? 3'(side_step - ONE_RM_FIRST) ^ 3'd4 : 3'(side_step - ONE_RP_FIRST);
  assign side_cross_re = select_side_minus ? cm_re : cp_re;
  assign side_cross_im = select_side_minus ? cm_im : cp_im;
  assign side_part     = select_side_left_im ? side_cross_im : side_cross_re;
  assign rhs_re[3]     = select_side_minus ? 35'(nm_re) : 35'(np_re);
  assign rhs_im[3]     = select_side_minus ? 35'(nm_im) : 35'(np_im);

  always_comb begin
    logic signed [32:0] n0_part;
    logic signed [15:0] j0_part;
    n0_part = (one_step >= 6'd3) ? n0_im : n0_re;
    j0_part = select_square_im ? work_im[0] : work_re[0];

    issue        = select_n0 || select_square || select_cmul || select_fit || select_side;
    issue_a      = '0;
    issue_b      = '0;
    issue_im     = 1'b0;
    issue_negate = 1'b0;
    issue_high   = 1'b0;
    issue_init   = INIT_ADD;

    // Lowest priority, so the existing operand paths keep their depth
    if (select_side) begin
      issue_a      = select_side_high ? 19'($signed(side_part[33:18])) : $signed({1'b0, side_part[17:0]});
      issue_b      = select_side_right_im ? 17'(j0h_im) : 17'(j0h_re);
      issue_im     = select_side_part_im;
      issue_negate = select_side_part_im || !select_side_right_im;
      issue_high   = select_side_high;
      issue_init   = (select_side_right_im || select_side_high) ? INIT_ADD : INIT_B;
    end

    if (select_n0) begin
      issue_a    = select_n0_high ? 19'($signed(n0_part[32:18])) : $signed({1'b0, n0_part[17:0]});
      issue_b    = $signed(SQRT2_SCALED);
      issue_im   = (one_step >= 6'd3);
      issue_high = select_n0_high;
      issue_init = select_n0_high ? INIT_ADD : INIT_ZERO;
    end

    if (select_square) begin
      issue_a    = 19'(j0_part);
      issue_b    = 17'(j0_part);
      issue_init = select_square_im ? INIT_ADD : INIT_ZERO;
    end

    // cmul(J0, q): re = J0r qr - J0i qi, im = J0r qi + J0i qr
    if (select_cmul) begin
      issue_a      = cmul_index[0] ? 19'(work_im[0]) : 19'(work_re[0]);
      issue_b      = (cmul_index[0] ^ cmul_index[1]) ? 17'(cmul_q_im) : 17'(cmul_q_re);
      issue_im     = cmul_index[1];
      issue_negate = (cmul_index == 2'd1);
      issue_init   = cmul_index[0] ? INIT_ADD : INIT_ZERO;
    end

    if (select_fit) begin
      for (int k = 0; k < 19; k++) begin
        issue_a[k] = select_fit_high[k / 2] ? entry_part[18 + k] : ((k < 18) ? entry_part[k] : 1'b0);
      end
      issue_b    = 17'(column_part);
      issue_high = select_fit_high[0];
      issue_im   = product_index[2];
      // r -= A J: im*im enters re with +, im*re enters im with -; conjugation flips the im(A) terms
      case (product_index[2:1])
        2'd1:    issue_negate = column_conj;
        2'd3:    issue_negate = !column_conj;
        default: issue_negate = 1'b1;
      endcase
      issue_init = (fit_early && (product_index == 3'd0 || product_index == 3'd4)) ? INIT_B : INIT_ADD;
    end
  end

  // ==========================================================================
  // Multiply-accumulate pipeline
  // ==========================================================================

  logic               stage1_valid;
  logic [29:0]        stage1_digits;
  logic signed [16:0] stage1_b;
  logic               stage1_im;
  logic               stage1_high;
  logic [1:0]         stage1_init;
  logic [1:0]         stage1_row;

  logic        [55:0] stage2_sum;
  logic        [55:0] stage2_carry;
  logic               stage2_high;
  logic               stage2_write_re;
  logic               stage2_write_im;
  logic               stage2_base_re;
  logic               stage2_base_im;
  logic               stage2_base_rhs;
  logic signed [34:0] stage2_rhs;

  logic signed [55:0] accumulator_re;
  logic signed [55:0] accumulator_im;
  logic        [55:0] addend_sum;
  logic        [55:0] addend_carry;
  logic        [55:0] base;
  logic        [55:0] total_sum;
  logic        [55:0] total_carry;

  // Radix-4 Booth digits {neg, two, one} of the left operand. They are
  // registered, so each digit bit drives one row and each bit of the right
  // operand two cells per row, within the fanout limit. A subtracted product
  // flips every neg bit, which negates the product before it is formed.
  function automatic logic [29:0] booth_digits(input logic signed [18:0] value, input logic negate);
    logic [20:0] extended;
    logic [29:0] digits;
    extended = {value[18], value, 1'b0};
    for (int digit = 0; digit < 10; digit++) begin
      digits[3*digit]   = extended[2*digit+1] ^ extended[2*digit];
      digits[3*digit+1] = (extended[2*digit+2] & ~extended[2*digit+1] & ~extended[2*digit]) |
                          (~extended[2*digit+2] & extended[2*digit+1] & extended[2*digit]);
      digits[3*digit+2] = extended[2*digit+2] ^ negate;
    end
    return digits;
  endfunction

  // Full-adder row: {carry << 1, sum} of three rows
  function automatic logic [111:0] compress(input logic [55:0] first, input logic [55:0] second, input logic [55:0] third);
    logic [55:0] sum;
    logic [55:0] carry;
    sum   = first ^ second ^ third;
    carry = (first & second) | (first & third) | (second & third);
    return {carry << 1, sum};
  endfunction

  // Each row's sign bit is inverted and the matching -2^(17+2d) goes into
  // one constant row, so no row needs sign extension
  function automatic logic [55:0] sign_constant();
    logic [55:0] total;
    total = '0;
    for (int digit = 0; digit < 10; digit++) begin
      total = total - (56'd1 << (17 + 2 * digit));
    end
    return total;
  endfunction

  localparam logic [55:0] SIGN_CONSTANT = sign_constant();

  // Product in carry-save form: ten Booth rows, their neg bits and the
  // constant row, reduced 12-8-6-4-3-2. The sum of the two rows equals the
  // product modulo 2^56, so the accumulator adds them as they are.
  function automatic logic [111:0] booth_carry_save(input logic [29:0] digits, input logic signed [16:0] multiplicand);
    logic [55:0] rows   [12];
    logic [55:0] level1 [8];
    logic [55:0] level2 [6];
    logic [55:0] level3 [4];
    logic [55:0] level4 [3];
    logic [17:0] row;

    // Rows
    rows[10] = '0;
    for (int digit = 0; digit < 10; digit++) begin
      for (int k = 0; k < 18; k++) begin
        if (k == 0) begin
          row[k] = digits[3*digit] & multiplicand[0];
        end else if (k == 17) begin
          row[k] = (digits[3*digit] | digits[3*digit+1]) & multiplicand[16];
        end else begin
          row[k] = (digits[3*digit] & multiplicand[k]) | (digits[3*digit+1] & multiplicand[k-1]);
        end
      end
      row                 = row ^ {~digits[3*digit+2], {17{digits[3*digit+2]}}};
      rows[digit]         = 56'(row) << (2 * digit);
      rows[10][2 * digit] = digits[3*digit+2];
    end
    rows[11] = SIGN_CONSTANT;

    // Reduction
    for (int group = 0; group < 4; group++) begin
      {level1[2*group+1], level1[2*group]} = compress(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end
    for (int group = 0; group < 2; group++) begin
      {level2[2*group+1], level2[2*group]} = compress(level1[3*group], level1[3*group+1], level1[3*group+2]);
    end
    level2[4] = level1[6];
    level2[5] = level1[7];
    for (int group = 0; group < 2; group++) begin
      {level3[2*group+1], level3[2*group]} = compress(level2[3*group], level2[3*group+1], level2[3*group+2]);
    end
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    return compress(level4[0], level4[1], level4[2]);
  endfunction

  // Accumulator writes and base selects are decoded in stage 1 and
  // registered, so the accumulate stage starts from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid    <= 1'b0;
      stage2_write_re <= 1'b0;
      stage2_write_im <= 1'b0;
      stage2_base_re  <= 1'b0;
      stage2_base_im  <= 1'b0;
      stage2_base_rhs <= 1'b0;
    end else begin
      stage1_valid    <= issue;
      stage2_write_re <= stage1_valid && !stage1_im;
      stage2_write_im <= stage1_valid && stage1_im;
      stage2_base_re  <= stage1_valid && !stage1_im && (stage1_init == INIT_ADD);
      stage2_base_im  <= stage1_valid && stage1_im && (stage1_init == INIT_ADD);
      stage2_base_rhs <= stage1_valid && (stage1_init == INIT_B);
    end
  end

  always_ff @(posedge clk) begin
    stage1_digits  <= booth_digits(issue_a, issue_negate);
    stage1_b       <= issue_b;
    stage1_im      <= issue_im;
    stage1_high    <= issue_high;
    stage1_init    <= issue_init;
    stage1_row     <= fit_row | {2{select_side}};
    {stage2_carry, stage2_sum} <= booth_carry_save(stage1_digits, stage1_b);
    stage2_high    <= stage1_high;
    stage2_rhs     <= stage1_im ? rhs_im[stage1_row] : rhs_re[stage1_row];
  end

  // Accumulate: base and the two product rows, one full-adder row, one adder
  always_comb begin
    addend_sum   = stage2_high ? (stage2_sum << 18) : stage2_sum;
    addend_carry = stage2_high ? (stage2_carry << 18) : stage2_carry;
    base         = ({56{stage2_base_re}} & accumulator_re) |
                   ({56{stage2_base_im}} & accumulator_im) |
                   ({56{stage2_base_rhs}} & (56'(stage2_rhs) <<< 14));
    {total_carry, total_sum} = compress(base, addend_sum, addend_carry);
  end

  always_ff @(posedge clk) begin
    if (stage2_write_im) begin
      accumulator_im <= total_sum + total_carry;
    end
    if (stage2_write_re) begin
      accumulator_re <= total_sum + total_carry;
    end
  end

  // ==========================================================================
  // Division
  // ==========================================================================

  logic               dividend_load;
  logic               dividend_direct;
  logic signed [33:0] prep_numerator_re;
  logic signed [33:0] prep_numerator_im;
  logic        [35:0] prep_denominator;
  logic signed [55:0] numerator_re;
  logic signed [55:0] numerator_im;

  logic        [55:0] dividend_re;
  logic        [55:0] dividend_im;
  logic               negative_re;
  logic               negative_im;
  logic               divide_start;
  logic               quotient_negative_re;
  logic               quotient_negative_im;
  logic [14:0]        quotient_re;
  logic [14:0]        quotient_im;
  logic               divide_done_re;
  logic               divide_done_im;
  logic signed [15:0] signed_quotient_re;
  logic signed [15:0] signed_quotient_im;

  (* keep *) logic prep_unit;
  (* keep *) logic prep_0;
  (* keep *) logic prep_p;
  (* keep *) logic prep_m;
  (* keep *) logic prep_fit;

  assign prep_unit = start_pass_one;
  assign prep_0    = one_busy && (one_step == ONE_PREP_0);
  assign prep_p    = (side_step == ONE_PREP_P);
  assign prep_m    = one_busy && (one_step == ONE_PREP_M);
  assign prep_fit  = fit_busy && (fit_phase == FIT_PREP) && (fit_period < FIT_TAPS);

  // Operand select. The residual and refit numerators are not copied,
  // because the accumulator takes its last sum at the end of the prep step
  // and holds it through the dividend step.
  always_ff @(posedge clk) begin
    if (prep_unit) begin
      prep_numerator_re <= 34'(n0_re);
      prep_numerator_im <= 34'(n0_im);
      prep_denominator  <= 36'(a0);
    end else if (prep_0) begin
      prep_numerator_re <= n0s_re;
      prep_numerator_im <= n0s_im;
      prep_denominator  <= 36'(a0);
    end else if (prep_p) begin
      prep_denominator  <= 36'(ap);
    end else if (prep_m) begin
      prep_denominator  <= 36'(am);
    end else if (prep_fit) begin
      prep_denominator  <= diagonal[fit_row];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dividend_load   <= 1'b0;
      dividend_direct <= 1'b0;
      divide_start    <= 1'b0;
    end else begin
      dividend_load   <= prep_unit || prep_0 || prep_p || prep_m || prep_fit;
      dividend_direct <= prep_p || prep_m || prep_fit;
      divide_start    <= dividend_load;
    end
  end

  // Dividend |n| * 2^(sh+1) + d. J0h and J0 take sh = 14 and a registered
  // numerator, entered as n * 2^14, so both shift by one. The side taps and
  // the refit take sh = 0 and the accumulator as it is.
  assign numerator_re = dividend_direct ? accumulator_re : (56'(prep_numerator_re) <<< 14);
  assign numerator_im = dividend_direct ? accumulator_im : (56'(prep_numerator_im) <<< 14);

  // |n| = (n ^ s) + s, with the sign s as carry-in of the denominator add
  function automatic logic [55:0] dividend_of(input logic signed [55:0] numerator, input logic [35:0] denominator);
    logic [54:0] flipped;
    flipped = numerator[54:0] ^ {55{numerator[55]}};
    return {flipped + 55'(denominator[35:1]) + 55'(numerator[55]), denominator[0]};
  endfunction

  always_ff @(posedge clk) begin
    if (dividend_load) begin
      dividend_re <= dividend_of(numerator_re, prep_denominator);
      dividend_im <= dividend_of(numerator_im, prep_denominator);
      negative_re <= numerator_re[55];
      negative_im <= numerator_im[55];
    end
  end

  // The denominator holds from its prep step until after the divide start
  pnc_divider #(
    .DIVIDEND_WIDTH (56),
    .DIVISOR_WIDTH  (37),
    .QUOTIENT_WIDTH (15)
  ) u_divider_re (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .dividend (dividend_re),
    .divisor  ({prep_denominator, 1'b0}),
    .done     (divide_done_re),
    .quotient (quotient_re)
  );

  pnc_divider #(
    .DIVIDEND_WIDTH (56),
    .DIVISOR_WIDTH  (37),
    .QUOTIENT_WIDTH (15)
  ) u_divider_im (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .dividend (dividend_im),
    .divisor  ({prep_denominator, 1'b0}),
    .done     (divide_done_im),
    .quotient (quotient_im)
  );

  // The next prep may come before the quotient is taken, so the signs move on at start
  always_ff @(posedge clk) begin
    if (divide_start) begin
      quotient_negative_re <= negative_re;
      quotient_negative_im <= negative_im;
    end
  end

  assign signed_quotient_re = quotient_negative_re ? -$signed({1'b0, quotient_re}) : $signed({1'b0, quotient_re});
  assign signed_quotient_im = quotient_negative_im ? -$signed({1'b0, quotient_im}) : $signed({1'b0, quotient_im});

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start_pass_one && (one_busy || fit_busy)));
      assert (!(start_refit && (one_busy || fit_busy)));
      if ((one_busy && (one_step == ONE_J0H || one_step == ONE_J0 || one_step == ONE_QP || one_step == ONE_QM)) ||
          (fit_busy && (fit_phase == FIT_WRITE) && (fit_period != 3'd0))) begin
        assert (divide_done_re && divide_done_im);
      end
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  logic        fit_write;
  logic        one_finish;
  logic        fit_finish;
  logic        pass_one_identity;
  logic        pass_one_fallback;
  logic        jp_zero;
  logic        jm_zero;
  logic        refit_fallback;
  logic [31:0] jp_tap;
  logic [31:0] jm_tap;

  assign fit_write  = fit_busy && (fit_phase == FIT_WRITE) && (fit_period != 3'd0);
  assign one_finish = one_busy && (one_step == ONE_LAST);
  assign fit_finish = fit_busy && (fit_period == FIT_TAPS) && (fit_phase == FIT_LAST);

  always_ff @(posedge clk) begin
    if (start_refit) begin
      diagonal_small <= (refit_a00 < DMIN) || (refit_a11 < DMIN) || (refit_a22 < DMIN);
    end
    if (one_busy && (one_step == ONE_N0S)) begin
      n0s_re <= 34'(round_shift(accumulator_re, 15));
      n0s_im <= 34'(round_shift(accumulator_im, 15));
    end
    if (side_step == ONE_J0H) begin
      j0h_re <= signed_quotient_re;
      j0h_im <= signed_quotient_im;
    end
    if (one_busy && (one_step == ONE_QP)) begin
      qp_re <= signed_quotient_re;
      qp_im <= signed_quotient_im;
    end
    if (one_busy && (one_step == ONE_QM)) begin
      qm_re <= signed_quotient_re;
      qm_im <= signed_quotient_im;
    end
    if (one_busy && (one_step == ONE_JP)) begin
      jp_re <= saturate_16(round_shift(accumulator_re, 14));
      jp_im <= saturate_16(round_shift(accumulator_im, 14));
    end
    if (one_busy && (one_step == ONE_JM)) begin
      jm_re <= saturate_16(round_shift(accumulator_re, 14));
      jm_im <= saturate_16(round_shift(accumulator_im, 14));
    end
    if ((one_busy && (one_step == ONE_J0_NORM)) || (fit_busy && (fit_period == FIT_TAPS) && (fit_phase == FIT_J0_NORM))) begin
      j0_small <= (accumulator_re < $signed(J0_NORM_MIN));
    end
  end

  // Working taps: J0 of pass one, or the Gauss-Seidel state of the refit
  always_ff @(posedge clk) begin
    if (start_refit) begin
      work_re[0] <= tap_j0[15:0];
      work_im[0] <= tap_j0[31:16];
      work_re[1] <= tap_jp[15:0];
      work_im[1] <= tap_jp[31:16];
      work_re[2] <= tap_jm[15:0];
      work_im[2] <= tap_jm[31:16];
    end else if (one_busy && (one_step == ONE_J0)) begin
      work_re[0] <= signed_quotient_re;
      work_im[0] <= signed_quotient_im;
    end else if (fit_write) begin
      work_re[fit_previous_row] <= signed_quotient_re;
      work_im[fit_previous_row] <= signed_quotient_im;
    end
  end

  // Fallback decisions
  assign pass_one_identity = (a0 < 33'(DMIN)) || j0_small;
  assign jp_zero           = (ap < 31'(DMIN)) || side_tap_large({jp_im, jp_re});
  assign jm_zero           = (am < 31'(DMIN)) || side_tap_large({jm_im, jm_re});
  assign pass_one_fallback = pass_one_identity ||
                             ((ap >= 31'(DMIN)) && side_tap_large({jp_im, jp_re})) ||
                             ((am >= 31'(DMIN)) && side_tap_large({jm_im, jm_re}));
  assign jp_tap            = jp_zero ? 32'd0 : {jp_im, jp_re};
  assign jm_tap            = jm_zero ? 32'd0 : {jm_im, jm_re};
  assign refit_fallback    = diagonal_small || j0_small ||
                             side_tap_large({work_im[1], work_re[1]}) ||
                             side_tap_large({work_im[2], work_re[2]});

  always_ff @(posedge clk) begin
    if (one_finish) begin
      if (pass_one_identity) begin
        tap_j0 <= {16'd0, UNITY};
        tap_jp <= 32'd0;
        tap_jm <= 32'd0;
      end else begin
        tap_j0 <= {work_im[0], work_re[0]};
        tap_jp <= jp_tap;
        tap_jm <= jm_tap;
      end
    end else if (fit_finish && !refit_fallback) begin
      tap_j0 <= {work_im[0], work_re[0]};
      tap_jp <= {work_im[1], work_re[1]};
      tap_jm <= {work_im[2], work_re[2]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refined_j0    <= {16'd0, UNITY};
      refined_jp    <= 32'd0;
      refined_jm    <= 32'd0;
      done_pass_one <= 1'b0;
      done_refit    <= 1'b0;
      fallback      <= 1'b0;
    end else begin
      done_pass_one <= one_finish;
      done_refit    <= fit_finish;
      fallback      <= (one_finish && pass_one_fallback) || (fit_finish && refit_fallback);
      if (fit_finish) begin
        if (refit_fallback) begin
          refined_j0 <= tap_j0;
          refined_jp <= tap_jp;
          refined_jm <= tap_jm;
        end else begin
          refined_j0 <= {work_im[0], work_re[0]};
          refined_jp <= {work_im[1], work_re[1]};
          refined_jm <= {work_im[2], work_re[2]};
        end
      end
    end
  end

endmodule
