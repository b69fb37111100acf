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
  // finishes g and l of position 0.
  localparam logic [4:0] PHASE_T_RE    = 5'd0;
  localparam logic [4:0] PHASE_T_IM    = 5'd1;
  localparam logic [4:0] PHASE_D_RE    = 5'd2;
  localparam logic [4:0] PHASE_D_IM    = 5'd3;
  localparam logic [4:0] PHASE_N       = 5'd4;
  localparam logic [4:0] PHASE_N_POST  = 5'd6;
  localparam logic [4:0] PHASE_DIVIDE  = 5'd7;
  localparam logic [4:0] PHASE_SIDE    = 5'd8;
  localparam logic [4:0] PHASE_M       = 5'd17;
  localparam logic [4:0] PHASE_M_POST  = 5'd19;
  localparam logic [4:0] PHASE_LAST    = 5'd19;
  localparam logic [3:0] ROUND_TAIL    = 4'd12;

  localparam logic [2:0] OP_NONE       = 3'd0;
  localparam logic [2:0] OP_CMUL_RE    = 3'd1;
  localparam logic [2:0] OP_CMUL_IM    = 3'd2;
  localparam logic [2:0] OP_NORM       = 3'd3;
  localparam logic [2:0] OP_SCALE      = 3'd4;

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic logic signed [37:0] round_shift(input logic signed [37:0] value, input int shift);
    logic signed [37:0] half;
    half = 38'sd1 <<< (shift - 1);
    return (value + half - $signed({37'd0, value[37]})) >>> shift;
  endfunction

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

  // ==========================================================================
  // Control
  // ==========================================================================

  logic       busy;
  logic [4:0] phase;
  logic [3:0] round;
  logic [3:0] position;
  logic       tail;
  logic [4:0] side_phase;
  logic       target;
  logic       finish;

  // Round r works on position 11 - r; g and l of position 11 - r + 1 are
  // formed in round r, at its start in the tail round
  assign position   = 4'd11 - round;
  assign tail       = (round == ROUND_TAIL);
  assign side_phase = tail ? phase : phase - PHASE_SIDE;
  assign finish     = busy && tail && (phase == 5'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      phase <= '0;
      round <= '0;
      done  <= 1'b0;
    end else begin
      done <= finish;
      if (start) begin
        busy  <= 1'b1;
        phase <= '0;
        round <= '0;
      end else if (busy) begin
        if (finish) begin
          busy <= 1'b0;
        end
        if (phase == PHASE_LAST) begin
          phase <= '0;
          round <= round + 4'd1;
        end else begin
          phase <= phase + 5'd1;
        end
      end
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

  logic [2:0]         issue_op;
  logic signed [15:0] left_re;
  logic signed [15:0] left_im;
  logic signed [17:0] right_re;
  logic signed [17:0] right_im;
  logic signed [18:0] operand_x [2];
  logic signed [17:0] operand_y [2];

  // cmul left and right: (b, c) for bc, (bc, m) for t, (b, m) for g, (c, m) for l
  always_comb begin
    issue_op = OP_NONE;
    left_re  = bc_re;
    left_im  = bc_im;
    right_re = m_re;
    right_im = m_im;
    if (busy) begin
      if (!tail && (phase == PHASE_T_RE || phase == PHASE_T_IM)) begin
        issue_op = phase[0] ? OP_CMUL_IM : OP_CMUL_RE;
        if (round == 4'd0) begin
          left_re  = b_re;
          left_im  = b_im;
          right_re = 18'(c_re);
          right_im = 18'(c_im);
        end
      end else if (!tail && (phase == PHASE_N)) begin
        issue_op = OP_NORM;
      end else if (!tail && (phase == PHASE_M)) begin
        issue_op = OP_SCALE;
      end else if ((round != 4'd0) && (side_phase < 5'd4)) begin
        issue_op = side_phase[0] ? OP_CMUL_IM : OP_CMUL_RE;
        left_re  = side_phase[1] ? c_re : b_re;
        left_im  = side_phase[1] ? c_im : b_im;
      end
    end
  end

  always_comb begin
    case (issue_op)
      OP_NORM: begin
        operand_x[0] = 19'(d_re);
        operand_y[0] = d_re;
        operand_x[1] = 19'(d_im);
        operand_y[1] = d_im;
      end
      OP_SCALE: begin
        operand_x[0] = $signed({1'b0, reciprocal});
        operand_y[0] = d_re;
        operand_x[1] = $signed({1'b0, reciprocal});
        operand_y[1] = d_im;
      end
      OP_CMUL_IM: begin
        operand_x[0] = 19'(left_re);
        operand_y[0] = right_im;
        operand_x[1] = 19'(left_im);
        operand_y[1] = right_re;
      end
      default: begin
        operand_x[0] = 19'(left_re);
        operand_y[0] = right_re;
        operand_x[1] = 19'(left_im);
        operand_y[1] = right_im;
      end
    endcase
  end

  // ==========================================================================
  // Multipliers
  // ==========================================================================

  logic signed [18:0] stage1_x [2];
  logic signed [17:0] stage1_y [2];
  logic               stage1_subtract;
  logic signed [36:0] product  [2];
  logic               stage2_subtract;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      stage1_x[k] <= operand_x[k];
      stage1_y[k] <= operand_y[k];
      product[k]  <= stage1_x[k] * stage1_y[k];
    end
    stage1_subtract <= (issue_op == OP_CMUL_RE);
    stage2_subtract <= stage1_subtract;
  end

  // ==========================================================================
  // Post-processing
  // ==========================================================================

  logic signed [37:0] product_pair;
  logic signed [37:0] pair_rounded;
  logic signed [15:0] cmul_part;
  logic signed [17:0] t_part;
  logic signed [15:0] a_part;

  // Real part p0 - p1, imaginary part p0 + p1
  assign product_pair = stage2_subtract ? 38'(product[0]) - 38'(product[1]) : 38'(product[0]) + 38'(product[1]);
  assign pair_rounded = round_shift(product_pair, 14);
  assign cmul_part    = saturate_16(pair_rounded);
  assign t_part       = saturate_18(pair_rounded);
  assign a_part       = (phase == PHASE_D_RE) ? a_re : a_im;

  always_ff @(posedge clk) begin
    if (busy && !tail && (phase == PHASE_D_RE || phase == PHASE_D_IM)) begin
      if (round == 4'd0) begin
        if (phase == PHASE_D_RE) begin
          bc_re <= cmul_part;
          d_re  <= 18'(a_re) <<< 2;
        end else begin
          bc_im <= cmul_part;
          d_im  <= 18'(a_im) <<< 2;
        end
      end else if (phase == PHASE_D_RE) begin
        d_re <= saturate_18((38'(a_part) <<< 2) - 38'(t_part));
      end else begin
        d_im <= saturate_18((38'(a_part) <<< 2) - 38'(t_part));
      end
    end
    if (busy && (phase == PHASE_N_POST)) begin
      norm <= 36'(product_pair);
    end
    if (busy && (phase == PHASE_M_POST)) begin
      m_re <= saturate_18(round_shift(38'(product[0]), 16));
      m_im <= saturate_18(-round_shift(38'(product[1]), 16));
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
    .start    (busy && !tail && (phase == PHASE_DIVIDE)),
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
  logic [3:0]  side_position;
  logic        side_post;

  assign side_position = position + 4'd1;
  assign side_post     = busy && (round != 4'd0) && (side_phase >= 5'd2) && (side_phase < 5'd6);

  always_ff @(posedge clk) begin
    if (busy && !tail && (phase == PHASE_M_POST)) begin
      set_m[target][position] <= {saturate_18(-round_shift(38'(product[1]), 16)),
                                  saturate_18(round_shift(38'(product[0]), 16))};
    end
    if (side_post) begin
      case (side_phase[1:0])
        2'd2:    set_g[target][side_position][15:0]  <= cmul_part;
        2'd3:    set_g[target][side_position][31:16] <= cmul_part;
        2'd0:    set_l[target][side_position][15:0]  <= cmul_part;
        default: set_l[target][side_position][31:16] <= cmul_part;
      endcase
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
