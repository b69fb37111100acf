// ============================================================================
// pnc_refit.sv
// Virtual-pilot least-squares accumulation behind the slicer
// ============================================================================

module pnc_refit #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic         bank,
  input  logic         table_buffer,
  input  logic [1:0]   modulation,
  input  logic         ptrs_spacing,
  input  logic [3:0]   ptrs_offset,

  output logic         dec_req,
  output logic [7:0]   dec_addr,
  input  logic [127:0] dec_rdata,
  output logic         grid_req,
  output logic         grid_bank,
  output logic [7:0]   grid_addr,
  input  logic [383:0] grid_rdata,
  output logic         table_req,
  output logic [7:0]   table_addr,
  input  logic [127:0] table_rdata,
  output logic         pilot_bank,
  output logic [7:0]   pilot_index,
  input  logic [1:0]   pilot_value,

  output logic         done,
  output logic [35:0]  a00,
  output logic [35:0]  a11,
  output logic [35:0]  a22,
  output logic [73:0]  a01,
  output logic [73:0]  a02,
  output logic [73:0]  a12,
  output logic [69:0]  b0,
  output logic [69:0]  b1,
  output logic [69:0]  b2
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  localparam int GROUP_CYCLES = 48 / LANES;
  localparam int CYCLE_BITS   = $clog2(GROUP_CYCLES);
  localparam int ENGINE_START = 16;
  localparam int ENGINE_END   = ENGINE_START + 24;
  localparam int DONE_TIME    = 69 * GROUP_CYCLES + ENGINE_END + 2;

  // At LANES = 2 a group's engine steps run into the next period
  localparam bit ENGINE_WRAPS = ENGINE_END > GROUP_CYCLES;

  localparam logic [CYCLE_BITS-1:0] LAST_CYCLE    = CYCLE_BITS'(GROUP_CYCLES - 1);
  localparam logic [6:0]            FIRST_READ    = 7'd4;
  localparam logic [6:0]            LAST_READ     = 7'd69;
  localparam logic [CYCLE_BITS-1:0] REQUEST_CYCLE = CYCLE_BITS'(12);
  localparam logic [CYCLE_BITS-1:0] ROW0_CYCLE    = CYCLE_BITS'(15);
  localparam logic [CYCLE_BITS-1:0] ROW1_CYCLE    = CYCLE_BITS'(16);
  localparam logic [CYCLE_BITS-1:0] ROW2_CYCLE    = CYCLE_BITS'(17);
  localparam logic [CYCLE_BITS-1:0] PILOT_A_CYCLE = CYCLE_BITS'(14);
  localparam logic [CYCLE_BITS-1:0] PILOT_B_CYCLE = CYCLE_BITS'(17);
  localparam logic [CYCLE_BITS-1:0] ENGINE_CYCLE  = CYCLE_BITS'(ENGINE_START);
  localparam logic [CYCLE_BITS-1:0] ENGINE_LAST   = CYCLE_BITS'((ENGINE_END - 1) % GROUP_CYCLES);
  localparam logic [6:0]            DONE_PERIOD   = 7'(DONE_TIME / GROUP_CYCLES);
  localparam logic [CYCLE_BITS-1:0] DONE_CYCLE    = CYCLE_BITS'(DONE_TIME % GROUP_CYCLES);

  localparam logic [1:0]            OP_NONE       = 2'd0;
  localparam logic [1:0]            OP_REBUILD    = 2'd1;
  localparam logic [1:0]            OP_CONJ       = 2'd2;
  localparam logic [1:0]            OP_NORMS      = 2'd3;

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic logic signed [13:0] rebuild_round(input logic signed [27:0] value);
    logic signed [27:0] rounded;
    rounded = (value + 28'sd1024 - $signed({27'd0, value[27]})) >>> 11;
    if (rounded > 28'sd8191) begin
      return 14'sh1fff;
    end else if (rounded < -28'sd8192) begin
      return 14'sh2000;
    end
    return rounded[13:0];
  endfunction

  function automatic logic signed [12:0] level_of(input logic [1:0] mod, input logic [3:0] index);
    case (mod)
      2'd0: begin
        case (index[0])
          1'd0:    return -13'sd1448;
          default: return 13'sd1448;
        endcase
      end
      2'd1: begin
        case (index[1:0])
          2'd0:    return -13'sd1943;
          2'd1:    return -13'sd648;
          2'd2:    return 13'sd648;
          default: return 13'sd1943;
        endcase
      end
      2'd2: begin
        case (index[2:0])
          3'd0:    return -13'sd2212;
          3'd1:    return -13'sd1580;
          3'd2:    return -13'sd948;
          3'd3:    return -13'sd316;
          3'd4:    return 13'sd316;
          3'd5:    return 13'sd948;
          3'd6:    return 13'sd1580;
          default: return 13'sd2212;
        endcase
      end
      default: begin
        case (index)
          4'd0:    return -13'sd2356;
          4'd1:    return -13'sd2042;
          4'd2:    return -13'sd1728;
          4'd3:    return -13'sd1414;
          4'd4:    return -13'sd1100;
          4'd5:    return -13'sd785;
          4'd6:    return -13'sd471;
          4'd7:    return -13'sd157;
          4'd8:    return 13'sd157;
          4'd9:    return 13'sd471;
          4'd10:   return 13'sd785;
          4'd11:   return 13'sd1100;
          4'd12:   return 13'sd1414;
          4'd13:   return 13'sd1728;
          4'd14:   return 13'sd2042;
          default: return 13'sd2356;
        endcase
      end
    endcase
  endfunction

  // ==========================================================================
  // Symbol selects
  // ==========================================================================

  logic                  running;
  logic [CYCLE_BITS-1:0] cycle;
  logic [6:0]            period;
  logic                  table_select;
  logic [1:0]            mod;
  logic                  spacing_four;
  logic [3:0]            offset;
  logic [4:0]            slot_valid;
  logic [4:0]            slot_in_row2;
  logic                  before_valid;
  logic                  after_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle   <= '0;
      period  <= '0;
    end else if (start) begin
      running <= 1'b1;
      cycle   <= CYCLE_BITS'(1);
      period  <= '0;
    end else if (running) begin
      if (cycle == LAST_CYCLE) begin
        cycle  <= '0;
        period <= period + 7'd1;
      end else begin
        cycle <= cycle + CYCLE_BITS'(1);
      end
      if ((period == DONE_PERIOD) && (cycle == DONE_CYCLE)) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_bank  <= 1'b0;
      pilot_bank <= 1'b0;
    end else if (start) begin
      grid_bank  <= bank;
      pilot_bank <= bank;
    end
  end

  // Slot d = 0..4 is position offset + d - 2 of a PTRS resource block
  always_ff @(posedge clk) begin
    if (start) begin
      table_select <= table_buffer;
      mod          <= modulation;
      spacing_four <= ptrs_spacing;
      offset       <= ptrs_offset;
      before_valid <= (ptrs_offset != 4'd0);
      after_valid  <= (ptrs_offset <= 4'd10);
      for (int d = 0; d < 5; d++) begin
        slot_valid[d]   <= ({1'b0, ptrs_offset} + 5'(d) >= 5'd2) && ({1'b0, ptrs_offset} + 5'(d) <= 5'd13);
        slot_in_row2[d] <= ({1'b0, ptrs_offset} + 5'(d) >= 5'd10);
      end
    end
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  logic [6:0] group;
  logic [7:0] group_row;
  logic       read_period;
  logic       request_next;
  logic [1:0] request_word;

  assign group        = period - FIRST_READ;
  assign group_row    = 8'(group) + 8'(group) + 8'(group);
  assign read_period  = running && (period >= FIRST_READ) && (period <= LAST_READ);
  assign request_next = read_period && (cycle >= REQUEST_CYCLE - 1'b1) && (cycle <= REQUEST_CYCLE + 1'b1);
  assign request_word = 2'(cycle - (REQUEST_CYCLE - 1'b1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_req   <= 1'b0;
      grid_req  <= 1'b0;
      table_req <= 1'b0;
    end else begin
      dec_req   <= request_next;
      grid_req  <= request_next;
      table_req <= request_next && (request_word != 2'd2);
    end
  end

  // Table words of group g: 3(g/2) + {0, 1} for even g, + {1, 2} for odd g
  always_ff @(posedge clk) begin
    dec_addr   <= group_row + 8'(request_word);
    grid_addr  <= group_row + 8'(request_word);
    table_addr <= {table_select, 7'(group[6:1]) + 7'(group[6:1]) + 7'(group[6:1]) + 7'(group[0]) + 7'(request_word)};
    if (read_period && (cycle == REQUEST_CYCLE - 1'b1)) begin
      pilot_index <= spacing_four ? 8'(group) : {group, 1'b0};
    end else if (read_period && (cycle == ROW0_CYCLE - 1'b1)) begin
      pilot_index <= {group, 1'b1};
    end
  end

  // ==========================================================================
  // Capture
  // ==========================================================================

  // PTRS A sits in resource block 4g (row 0), PTRS B in 4g + 2 (rows 1 and 2)
  logic [3:0]   window_shift;
  logic [127:0] dec_window;
  logic [383:0] grid_window;
  logic         capture_row0;
  logic         capture_row1;
  logic         capture_row2;
  logic         has_b;

  logic [7:0]   code_a   [5];
  logic [7:0]   code_b   [5];
  logic [23:0]  sample_a [3];
  logic [23:0]  sample_b [3];
  logic [23:0]  channel_a;
  logic [23:0]  channel_b;
  logic [1:0]   pilot_a;
  logic [1:0]   pilot_b;

  assign capture_row0 = read_period && (cycle == ROW0_CYCLE);
  assign capture_row1 = read_period && (cycle == ROW1_CYCLE);
  assign capture_row2 = read_period && (cycle == ROW2_CYCLE);
  assign has_b        = !spacing_four;

  // Lane of slot 0 is offset - 2 for A and offset + 6 for B, modulo 16
  always_ff @(posedge clk) begin
    window_shift <= (cycle == ROW0_CYCLE - 1'b1) ? offset - 4'd2 : offset + 4'd6;
  end

  // Lane rotation in four stages (8, 4, 2, 1 lanes); unused lanes are pruned
  logic [7:0]  dec_stage  [5][16];
  logic [23:0] grid_stage [5][16];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      dec_stage[0][k]  = dec_rdata[8*k +: 8];
      grid_stage[0][k] = grid_rdata[24*k +: 24];
    end
    for (int stage = 0; stage < 4; stage++) begin
      for (int k = 0; k < 16; k++) begin
        if (window_shift[3 - stage]) begin
          dec_stage[stage + 1][k]  = dec_stage[stage][(k + (8 >> stage)) % 16];
          grid_stage[stage + 1][k] = grid_stage[stage][(k + (8 >> stage)) % 16];
        end else begin
          dec_stage[stage + 1][k]  = dec_stage[stage][k];
          grid_stage[stage + 1][k] = grid_stage[stage][k];
        end
      end
    end
    for (int k = 0; k < 16; k++) begin
      dec_window[8*k +: 8]   = dec_stage[4][k];
      grid_window[24*k +: 24] = grid_stage[4][k];
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 5; d++) begin
      if (capture_row0) begin
        code_a[d] <= dec_window[8*d +: 8];
      end
      if ((capture_row1 && !slot_in_row2[d]) || (capture_row2 && slot_in_row2[d])) begin
        code_b[d] <= dec_window[8*d +: 8];
      end
    end
    for (int e = 0; e < 3; e++) begin
      if (capture_row0) begin
        sample_a[e] <= slot_valid[e+1] ? grid_window[24*(e+1) +: 24] : 24'd0;
      end
      if ((capture_row1 && !slot_in_row2[e+1]) || (capture_row2 && slot_in_row2[e+1])) begin
        sample_b[e] <= (slot_valid[e+1] && has_b) ? grid_window[24*(e+1) +: 24] : 24'd0;
      end
    end
    if (capture_row0) begin
      channel_a <= period[0] ? table_rdata[87:64] : table_rdata[23:0];
    end
    if (capture_row0 && !period[0]) begin
      channel_b <= table_rdata[119:96];
    end else if (capture_row1 && period[0]) begin
      channel_b <= table_rdata[55:32];
    end
    // The store may answer through up to two registers
    if (read_period && (cycle == PILOT_A_CYCLE)) begin
      pilot_a <= pilot_value;
    end
    if (read_period && (cycle == PILOT_B_CYCLE)) begin
      pilot_b <= pilot_value;
    end
  end

  // ==========================================================================
  // Engine program
  // ==========================================================================

  // Step t = 0..23 of a group starts at c = 16 of period g + 4 and ends at
  // c = 15 of period g + 5 (LANES = 2) or c = 39 of period g + 4 (LANES = 1).
  // Engine 0 rebuilds and forms the A entries, engine 1 rebuilds and forms B.
  // The program is decoded from the counters' next state and registered, so
  // that the operand selects start the cycle from flops. Start and the done
  // cycle fall outside the engine window, so the look-ahead ignores them.
  logic [CYCLE_BITS-1:0] cycle_ahead;
  logic [6:0]            period_ahead;
  logic                  engine_first;
  logic                  engine_second;
  logic                  engine_active;
  logic [4:0]            step;

  assign cycle_ahead   = (cycle == LAST_CYCLE) ? '0 : cycle + CYCLE_BITS'(1);
  assign period_ahead  = (cycle == LAST_CYCLE) ? period + 7'd1 : period;
  assign engine_first  = (period_ahead >= FIRST_READ) && (period_ahead <= LAST_READ) &&
                         (cycle_ahead >= ENGINE_CYCLE) && (ENGINE_WRAPS || (cycle_ahead <= ENGINE_LAST));
  assign engine_second = ENGINE_WRAPS && (period_ahead > FIRST_READ) && (period_ahead <= LAST_READ + 7'd1) &&
                         (cycle_ahead <= ENGINE_LAST);
  assign engine_active = running && (engine_first || engine_second);
  assign step          = (cycle_ahead >= ENGINE_CYCLE) ? 5'(cycle_ahead - ENGINE_CYCLE)
                                                       : 5'(cycle_ahead + CYCLE_BITS'(GROUP_CYCLES) - ENGINE_CYCLE);

  logic [1:0] next_op0;
  logic       next_set0_u;
  logic [2:0] next_index0_u;
  logic       next_set0_v;
  logic [2:0] next_index0_v;
  logic       next_pair0_far;
  logic [1:0] next_op1;
  logic       next_set1;
  logic [2:0] next_index1;
  logic [1:0] next_column1;
  logic [1:0] next_observation1;
  logic [4:0] local_step0;
  logic [4:0] local_step1;

  always_comb begin
    next_op0       = OP_NONE;
    next_set0_u    = 1'b0;
    next_index0_u  = '0;
    next_set0_v    = 1'b0;
    next_index0_v  = '0;
    next_pair0_far = 1'b0;
    local_step0    = '0;
    if (engine_active) begin
      case (step)
        5'd0: begin
          next_op0      = OP_REBUILD;
          next_set0_u   = 1'b0;
          next_index0_u = 3'd0;
        end
        5'd1: begin
          next_op0      = OP_REBUILD;
          next_set0_u   = 1'b0;
          next_index0_u = 3'd2;
        end
        5'd2: begin
          next_op0      = OP_REBUILD;
          next_set0_u   = 1'b0;
          next_index0_u = 3'd4;
        end
        5'd3: begin
          next_op0      = OP_REBUILD;
          next_set0_u   = 1'b1;
          next_index0_u = 3'd0;
        end
        5'd4: begin
          next_op0      = OP_REBUILD;
          next_set0_u   = 1'b1;
          next_index0_u = 3'd4;
        end
        5'd12: begin
          next_op0      = OP_NORMS;
          next_set0_u   = 1'b0;
          next_index0_u = 3'd0;
          next_set0_v   = 1'b0;
          next_index0_v = 3'd1;
        end
        5'd13: begin
          next_op0      = OP_NORMS;
          next_set0_u   = 1'b0;
          next_index0_u = 3'd2;
          next_set0_v   = 1'b0;
          next_index0_v = 3'd3;
        end
        5'd14: begin
          next_op0      = OP_NORMS;
          next_set0_u   = 1'b0;
          next_index0_u = 3'd4;
          next_set0_v   = 1'b1;
          next_index0_v = 3'd0;
        end
        5'd15: begin
          next_op0      = OP_NORMS;
          next_set0_u   = 1'b1;
          next_index0_u = 3'd1;
          next_set0_v   = 1'b1;
          next_index0_v = 3'd2;
        end
        5'd16: begin
          next_op0      = OP_NORMS;
          next_set0_u   = 1'b1;
          next_index0_u = 3'd3;
          next_set0_v   = 1'b1;
          next_index0_v = 3'd4;
        end
        default: begin
          // Neighbour pairs (i, i + 1) then pairs (i, i + 2), A at 5..11, B at 17..23
          next_op0         = OP_CONJ;
          next_set0_u      = (step >= 5'd17);
          next_set0_v      = next_set0_u;
          local_step0      = next_set0_u ? step - 5'd17 : step - 5'd5;
          next_pair0_far   = (local_step0 >= 5'd4);
          next_index0_u    = next_pair0_far ? 3'(local_step0 - 5'd4) : 3'(local_step0);
          next_index0_v    = next_pair0_far ? next_index0_u + 3'd2 : next_index0_u + 3'd1;
        end
      endcase
    end
  end

  always_comb begin
    next_op1          = OP_NONE;
    next_set1         = 1'b0;
    next_index1       = '0;
    next_column1      = '0;
    next_observation1 = '0;
    local_step1       = '0;
    if (engine_active) begin
      case (step)
        5'd0: begin
          next_op1    = OP_REBUILD;
          next_set1   = 1'b0;
          next_index1 = 3'd1;
        end
        5'd1: begin
          next_op1    = OP_REBUILD;
          next_set1   = 1'b0;
          next_index1 = 3'd3;
        end
        5'd2: begin
          next_op1    = OP_REBUILD;
          next_set1   = 1'b1;
          next_index1 = 3'd1;
        end
        5'd3: begin
          next_op1    = OP_REBUILD;
          next_set1   = 1'b1;
          next_index1 = 3'd2;
        end
        5'd4: begin
          next_op1    = OP_REBUILD;
          next_set1   = 1'b1;
          next_index1 = 3'd3;
        end
        5'd23: begin
        end
        default: begin
          // Observation k = offset - 1 + e, column j: regressor xh(k), xh(k - 1), xh(k + 1)
          next_op1          = OP_CONJ;
          next_set1         = (step >= 5'd14);
          local_step1       = next_set1 ? step - 5'd14 : step - 5'd5;
          next_observation1 = (local_step1 >= 5'd6) ? 2'd2 : (local_step1 >= 5'd3) ? 2'd1 : 2'd0;
          next_column1      = 2'(local_step1 - 5'(next_observation1) * 5'd3);
          case (next_column1)
            2'd0:    next_index1 = 3'(next_observation1) + 3'd1;
            2'd1:    next_index1 = 3'(next_observation1);
            default: next_index1 = 3'(next_observation1) + 3'd2;
          endcase
        end
      endcase
    end
  end

  // Program registers
  logic [1:0] op0;
  logic       set0_u;
  logic [2:0] index0_u;
  logic       set0_v;
  logic [2:0] index0_v;
  logic       pair0_far;
  logic [1:0] op1;
  logic       set1;
  logic [2:0] index1;
  logic [1:0] column1;
  logic [1:0] observation1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op0 <= OP_NONE;
      op1 <= OP_NONE;
    end else begin
      op0 <= next_op0;
      op1 <= next_op1;
    end
  end

  always_ff @(posedge clk) begin
    set0_u       <= next_set0_u;
    index0_u     <= next_index0_u;
    set0_v       <= next_set0_v;
    index0_v     <= next_index0_v;
    pair0_far    <= next_pair0_far;
    set1         <= next_set1;
    index1       <= next_index1;
    column1      <= next_column1;
    observation1 <= next_observation1;
  end

  // ==========================================================================
  // Rebuilt symbols
  // ==========================================================================

  logic signed [13:0] rebuilt_re [2][5];
  logic signed [13:0] rebuilt_im [2][5];

  // Level of slot d: the pilot at d = 2, else the decision, 0 outside the block
  function automatic logic [25:0] level_pair(input logic [7:0] code, input logic [1:0] pilot, input logic [2:0] slot,
                                             input logic valid, input logic [1:0] mod_select);
    logic signed [12:0] re;
    logic signed [12:0] im;
    if (!valid) begin
      re = '0;
      im = '0;
    end else if (slot == 3'd2) begin
      re = pilot[0] ? -13'sd1448 : 13'sd1448;
      im = pilot[1] ? -13'sd1448 : 13'sd1448;
    end else begin
      re = level_of(mod_select, code[3:0]);
      im = level_of(mod_select, code[7:4]);
    end
    return {im, re};
  endfunction

  logic [25:0] level0;
  logic [25:0] level1;
  logic [23:0] channel0;
  logic [23:0] channel1;

  assign level0   = set0_u ? level_pair(code_b[index0_u], pilot_b, index0_u, slot_valid[index0_u] && has_b, mod)
                           : level_pair(code_a[index0_u], pilot_a, index0_u, slot_valid[index0_u], mod);
  assign level1   = set1 ? level_pair(code_b[index1], pilot_b, index1, slot_valid[index1] && has_b, mod)
                         : level_pair(code_a[index1], pilot_a, index1, slot_valid[index1], mod);
  assign channel0 = set0_u ? channel_b : channel_a;
  assign channel1 = set1 ? channel_b : channel_a;

  // ==========================================================================
  // Operands
  // ==========================================================================

  logic signed [13:0] operand_x [2][4];
  logic signed [13:0] operand_y [2][4];

  always_comb begin
    logic signed [13:0] u_re;
    logic signed [13:0] u_im;
    logic signed [13:0] v_re;
    logic signed [13:0] v_im;

    // Engine 0
    if (op0 == OP_REBUILD) begin
      u_re = 14'($signed(channel0[11:0]));
      u_im = 14'($signed(channel0[23:12]));
      v_re = 14'($signed(level0[12:0]));
      v_im = 14'($signed(level0[25:13]));
    end else begin
      u_re = rebuilt_re[set0_u][index0_u];
      u_im = rebuilt_im[set0_u][index0_u];
      v_re = rebuilt_re[set0_v][index0_v];
      v_im = rebuilt_im[set0_v][index0_v];
    end
    if (op0 == OP_NORMS) begin
      operand_x[0][0] = u_re;
      operand_y[0][0] = u_re;
      operand_x[0][1] = u_im;
      operand_y[0][1] = u_im;
      operand_x[0][2] = v_re;
      operand_y[0][2] = v_re;
      operand_x[0][3] = v_im;
      operand_y[0][3] = v_im;
    end else begin
      operand_x[0][0] = u_re;
      operand_y[0][0] = v_re;
      operand_x[0][1] = u_im;
      operand_y[0][1] = v_im;
      operand_x[0][2] = u_re;
      operand_y[0][2] = v_im;
      operand_x[0][3] = u_im;
      operand_y[0][3] = v_re;
    end

    // Engine 1
    if (op1 == OP_REBUILD) begin
      u_re = 14'($signed(channel1[11:0]));
      u_im = 14'($signed(channel1[23:12]));
      v_re = 14'($signed(level1[12:0]));
      v_im = 14'($signed(level1[25:13]));
    end else begin
      u_re = rebuilt_re[set1][index1];
      u_im = rebuilt_im[set1][index1];
      v_re = set1 ? 14'($signed(sample_b[observation1][11:0]))  : 14'($signed(sample_a[observation1][11:0]));
      v_im = set1 ? 14'($signed(sample_b[observation1][23:12])) : 14'($signed(sample_a[observation1][23:12]));
    end
    operand_x[1][0] = u_re;
    operand_y[1][0] = v_re;
    operand_x[1][1] = u_im;
    operand_y[1][1] = v_im;
    operand_x[1][2] = u_re;
    operand_y[1][2] = v_im;
    operand_x[1][3] = u_im;
    operand_y[1][3] = v_re;
  end

  // ==========================================================================
  // Multipliers
  // ==========================================================================

  // Full adder on every bit of three rows; the carry row moves up one place
  function automatic logic [57:0] count_rows(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // Product x * y, or -(x * y) = x * ~y + x, left in carry-save form modulo
  // 2^29. That is exact because the sum of two products always fits in 29
  // bits. Partial products carry an inverted sign bit (Baugh-Wooley), and
  // their constant 2^28 + 2^27 + 2^14 fills free bits of row 0.
  function automatic logic [57:0] product_rows(input logic [13:0] x, input logic [13:0] y, input logic negate);
    logic [13:0] y_used;
    logic [28:0] row [15];
    int          count;
    int          groups;

    // Partial products
    y_used = y ^ {14{negate}};
    for (int j = 0; j < 13; j++) begin
      row[j] = 29'({~(y_used[j] & x[13]), {13{y_used[j]}} & x[12:0]}) << j;
    end
    row[13] = 29'({y_used[13] & x[13], ~({13{y_used[13]}} & x[12:0])}) << 13;
    row[14] = negate ? 29'($signed(x)) : 29'd0;
    row[0]  = row[0] | 29'h1800_4000;

    // 3:2 reduction, 15 rows to 2 in six levels
    count = 15;
    while (count > 2) begin
      groups = count / 3;
      for (int g = 0; g < groups; g++) begin
        {row[2*g+1], row[2*g]} = count_rows(row[3*g], row[3*g+1], row[3*g+2]);
      end
      for (int r = 3 * groups; r < count; r++) begin
        row[r-groups] = row[r];
      end
      count = count - groups;
    end
    return {row[1], row[0]};
  endfunction

  // Two products in carry-save form to one sum
  function automatic logic [28:0] add_rows(input logic [28:0] sum_a, input logic [28:0] carry_a,
                                           input logic [28:0] sum_b, input logic [28:0] carry_b);
    logic [57:0] first;
    logic [57:0] second;
    first  = count_rows(sum_a, carry_a, sum_b);
    second = count_rows(first[28:0], first[57:29], carry_b);
    return second[28:0] + second[57:29];
  endfunction

  logic signed [13:0] stage1_x      [2][4];
  logic signed [13:0] stage1_y      [2][4];
  logic               stage1_negate [2][4];
  logic        [28:0] product_sum   [2][4];
  logic        [28:0] product_carry [2][4];

  logic [1:0] stage1_op    [2];
  logic       stage1_set   [2];
  logic [2:0] stage1_index [2];
  logic [2:0] stage1_other;
  logic       stage1_far;
  logic [1:0] stage1_column;

  logic [1:0] stage2_op    [2];
  logic       stage2_set   [2];
  logic [2:0] stage2_index [2];
  logic [2:0] stage2_other;
  logic       stage2_far;
  logic [1:0] stage2_column;

  logic [1:0] stage3_op    [2];
  logic       stage3_set   [2];
  logic [2:0] stage3_index [2];
  logic       stage3_far;
  logic [1:0] stage3_column;

  // Rebuild: (p0 - p1, p2 + p3); conjugate product: (p0 + p1, p2 - p3); norms: p0 + p1 and p2 + p3
  always_ff @(posedge clk) begin
    stage1_negate[0][0] <= 1'b0;
    stage1_negate[0][1] <= (op0 == OP_REBUILD);
    stage1_negate[0][2] <= 1'b0;
    stage1_negate[0][3] <= (op0 == OP_CONJ);
    stage1_negate[1][0] <= 1'b0;
    stage1_negate[1][1] <= (op1 == OP_REBUILD);
    stage1_negate[1][2] <= 1'b0;
    stage1_negate[1][3] <= (op1 == OP_CONJ);
    for (int e = 0; e < 2; e++) begin
      for (int k = 0; k < 4; k++) begin
        stage1_x[e][k] <= operand_x[e][k];
        stage1_y[e][k] <= operand_y[e][k];
        {product_carry[e][k], product_sum[e][k]} <= product_rows(stage1_x[e][k], stage1_y[e][k], stage1_negate[e][k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_op[0] <= OP_NONE;
      stage1_op[1] <= OP_NONE;
      stage2_op[0] <= OP_NONE;
      stage2_op[1] <= OP_NONE;
      stage3_op[0] <= OP_NONE;
      stage3_op[1] <= OP_NONE;
    end else begin
      stage1_op[0] <= op0;
      stage1_op[1] <= op1;
      stage2_op    <= stage1_op;
      stage3_op    <= stage2_op;
    end
  end

  always_ff @(posedge clk) begin
    stage1_set[0]   <= set0_u;
    stage1_index[0] <= index0_u;
    stage1_other    <= index0_v;
    stage1_far      <= pair0_far;
    stage1_set[1]   <= set1;
    stage1_index[1] <= index1;
    stage1_column   <= column1;
    stage2_set      <= stage1_set;
    stage2_index    <= stage1_index;
    stage2_other    <= stage1_other;
    stage2_far      <= stage1_far;
    stage2_column   <= stage1_column;
    stage3_set      <= stage2_set;
    stage3_index    <= stage2_index;
    stage3_far      <= stage2_far;
    stage3_column   <= stage2_column;
  end

  // ==========================================================================
  // Sums
  // ==========================================================================

  logic signed [28:0] sum_re [2];
  logic signed [28:0] sum_im [2];
  logic        [27:0] norm_first;
  logic        [27:0] norm_second;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      sum_re[e] <= add_rows(product_sum[e][0], product_carry[e][0], product_sum[e][1], product_carry[e][1]);
      sum_im[e] <= add_rows(product_sum[e][2], product_carry[e][2], product_sum[e][3], product_carry[e][3]);
    end
  end

  assign norm_first  = 28'(sum_re[0]);
  assign norm_second = 28'(sum_im[0]);

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (stage3_op[e] == OP_REBUILD) begin
        rebuilt_re[stage3_set[e]][stage3_index[e]] <= rebuild_round(28'(sum_re[e]));
        rebuilt_im[stage3_set[e]][stage3_index[e]] <= rebuild_round(28'(sum_im[e]));
      end
    end
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  // Norm of slot d enters A00 for d = 1..3, A11 for d = 0..2 and A22 for
  // d = 2..4; slot 2 enters A11 only with an observation after the pilot and
  // A22 only with one before it.
  function automatic logic [2:0] norm_weights(input logic [2:0] slot, input logic observation_before, input logic observation_after);
    return {(slot == 3'd3) || (slot == 3'd4) || ((slot == 3'd2) && observation_before),
            (slot == 3'd0) || (slot == 3'd1) || ((slot == 3'd2) && observation_after),
            (slot == 3'd1) || (slot == 3'd2) || (slot == 3'd3)};
  endfunction

  logic        [35:0] diagonal [3];
  logic signed [36:0] upper_re [3];
  logic signed [36:0] upper_im [3];
  logic signed [34:0] rhs_re   [3];
  logic signed [34:0] rhs_im   [3];
  logic        [2:0]  weight_first;
  logic        [2:0]  weight_second;

  always_ff @(posedge clk) begin
    weight_first  <= norm_weights(stage2_index[0], before_valid, after_valid);
    weight_second <= norm_weights(stage2_other, before_valid, after_valid);
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int k = 0; k < 3; k++) begin
        diagonal[k] <= '0;
        upper_re[k] <= '0;
        upper_im[k] <= '0;
        rhs_re[k]   <= '0;
        rhs_im[k]   <= '0;
      end
    end else begin
      case (stage3_op[0])
        OP_NORMS: begin
          for (int k = 0; k < 3; k++) begin
            diagonal[k] <= diagonal[k] + (weight_first[k] ? 36'(norm_first) : 36'd0) +
                                         (weight_second[k] ? 36'(norm_second) : 36'd0);
          end
        end
        OP_CONJ: begin
          if (stage3_far) begin
            upper_re[2] <= upper_re[2] + 37'(sum_re[0]);
            upper_im[2] <= upper_im[2] + 37'(sum_im[0]);
          end else begin
            // Pair (d, d + 1) is P; conj(P) enters A01 for d <= 2, P enters A02 for d >= 1
            if (stage3_index[0] <= 3'd2) begin
              upper_re[0] <= upper_re[0] + 37'(sum_re[0]);
              upper_im[0] <= upper_im[0] - 37'(sum_im[0]);
            end
            if (stage3_index[0] >= 3'd1) begin
              upper_re[1] <= upper_re[1] + 37'(sum_re[0]);
              upper_im[1] <= upper_im[1] + 37'(sum_im[0]);
            end
          end
        end
        default: begin
        end
      endcase
      if (stage3_op[1] == OP_CONJ) begin
        rhs_re[stage3_column] <= rhs_re[stage3_column] + 35'(sum_re[1]);
        rhs_im[stage3_column] <= rhs_im[stage3_column] + 35'(sum_im[1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && running));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= running && (period == DONE_PERIOD) && (cycle == DONE_CYCLE);
    end
  end

  assign a00 = diagonal[0];
  assign a11 = diagonal[1];
  assign a22 = diagonal[2];
  assign a01 = {upper_im[0], upper_re[0]};
  assign a02 = {upper_im[1], upper_re[1]};
  assign a12 = {upper_im[2], upper_re[2]};
  assign b0  = {rhs_im[0], rhs_re[0]};
  assign b1  = {rhs_im[1], rhs_re[1]};
  assign b2  = {rhs_im[2], rhs_re[2]};

endmodule
