// ============================================================================
// pnc_grid_writer.sv
// Grid bank writes, pilot store and pass-one fit
// ============================================================================

module pnc_grid_writer (
  input  logic         clk,
  input  logic         rst_n,

  // Grid stream
  input  logic         s_grid_tvalid,
  output logic         s_grid_tready,
  input  logic [47:0]  s_grid_tdata,
  input  logic [3:0]   s_grid_tuser,
  input  logic         s_grid_tlast,

  // Admission
  input  logic         admit_first,
  input  logic         admit_last,
  input  logic         admit_bank,
  input  logic         admit_live,

  // Frame events
  output logic         frame_start,
  output logic         frame_end,
  output logic         frame_valid,

  // Configuration and table of the symbol being written
  input  logic         fill_spacing,
  input  logic [3:0]   fill_offset,
  input  logic         fill_table,

  // Grid bank write
  output logic         grid_write,
  output logic         grid_write_bank,
  output logic [7:0]   grid_write_address,
  output logic [383:0] grid_write_data,

  // Channel reads for the fit
  output logic         fit_read,
  output logic [7:0]   fit_read_address,
  input  logic         fit_read_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] table_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Pilot store read
  input  logic         pilot_read_bank,
  input  logic [7:0]   pilot_read_index,
  output logic [1:0]   pilot_read_value,

  // Pass-one fit
  output logic         fit_done,
  output logic [32:0]  fit_a0,
  output logic [65:0]  fit_n0,
  output logic [30:0]  fit_ap,
  output logic [63:0]  fit_np,
  output logic [67:0]  fit_cp,
  output logic [30:0]  fit_am,
  output logic [63:0]  fit_nm,
  output logic [67:0]  fit_cm
);

  localparam int LAST_BEAT  = 1583;
  localparam int PTRS_COUNT = 132;

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic        ready;
  logic        ready_next;
  logic        ready_idle;
  logic        ready_going;
  logic        ready_tlast;
  logic        ready_count_end;
  logic        accept;
  logic        taken;
  logic        taken_end;
  logic [10:0] held_count;
  logic [2:0]  held_pair;
  logic [8:0]  held_rb;
  logic        held_first;
  logic        held_at_last;
  logic        held_before_last;
  logic        held_two_before;
  logic [10:0] beat_count;
  logic [2:0]  pair_count;
  logic [8:0]  rb_count;
  logic        at_first;
  logic        at_last;
  logic        before_last;
  logic        live;
  logic        live_now;
  logic        bank;
  logic        frame_drop;

  // The counters and their compares run one cycle behind the port, and the
  // beat on offer is placed from them and the last handshake. Synthesis
  // would otherwise fold the late tvalid into a carry chain or compare tree.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken            <= 1'b0;
      taken_end        <= 1'b0;
      held_count       <= 11'd0;
      held_pair        <= 3'd0;
      held_rb          <= 9'd0;
      held_first       <= 1'b1;
      held_at_last     <= 1'b0;
      held_before_last <= 1'b0;
      held_two_before  <= 1'b0;
    end else begin
      taken            <= accept;
      taken_end        <= frame_end;
      held_count       <= beat_count;
      held_pair        <= pair_count;
      held_rb          <= rb_count;
      held_first       <= (beat_count == 11'd0);
      held_at_last     <= (beat_count == 11'(LAST_BEAT));
      held_before_last <= (beat_count == 11'(LAST_BEAT - 1));
      held_two_before  <= (beat_count == 11'(LAST_BEAT - 2));
    end
  end

  // Position of the beat on offer
  always_comb begin
    beat_count = held_count;
    pair_count = held_pair;
    rb_count   = held_rb;
    if (taken_end) begin
      beat_count = 11'd0;
      pair_count = 3'd0;
      rb_count   = 9'd0;
    end else if (taken) begin
      beat_count = held_count + 11'd1;
      if (held_pair == 3'd5) begin
        pair_count = 3'd0;
        rb_count   = held_rb + 9'd1;
      end else begin
        pair_count = held_pair + 3'd1;
      end
    end
  end

  assign at_first    = taken_end | (~taken & held_first);
  assign at_last     = ~taken_end & (taken ? held_before_last : held_at_last);
  assign before_last = ~taken_end & (taken ? held_two_before : held_before_last);

  // The top gates the port with rst_n itself
  assign s_grid_tready = ready;
  assign accept        = s_grid_tvalid & s_grid_tready;
  assign frame_start   = accept & at_first;
  assign frame_end     = accept & (s_grid_tlast | at_last);
  assign frame_valid   = accept & s_grid_tlast & at_last;
  assign frame_drop    = accept & (s_grid_tlast ^ at_last);
  assign live_now      = at_first ? admit_live : live;

  // Ready is a register, so each case is decoded one cycle ahead from flops
  // and the port drives only the final select. admit_first leaves out a bank
  // freed by a drop in this cycle, so a live drop raises ready here (a live
  // frame was admitted with the configuration loaded).
  assign ready_idle      = at_first ? admit_first : (~at_last | admit_last | ~live);
  assign ready_going     = at_first | ~before_last | admit_last | ~live;
  assign ready_tlast     = admit_first | (~at_first & ~at_last & live);
  assign ready_count_end = admit_first | live;

  always_comb begin
    if (!accept) begin
      ready_next = ready_idle;
    end else if (s_grid_tlast) begin
      ready_next = ready_tlast;
    end else if (at_last) begin
      ready_next = ready_count_end;
    end else begin
      ready_next = ready_going;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      live  <= 1'b0;
      bank  <= 1'b0;
    end else begin
      ready <= ready_next;
      if (frame_start) begin
        live <= admit_live;
        bank <= admit_bank;
      end
    end
  end

  // ==========================================================================
  // Row assembly
  // ==========================================================================

  logic [383:0] row_data;

  // The row goes out the cycle after its eighth beat. A beat taken in that
  // cycle overwrites slot 0 at the same edge that the macro wrapper samples.
  // Constant slot selects, as in the table writer's word ring
  always_ff @(posedge clk) begin
    if (accept) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (beat_count[2:0] == 3'(slot)) begin
          row_data[48*slot +: 48] <= s_grid_tdata;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_write <= 1'b0;
    end else begin
      grid_write <= accept & live & (beat_count[2:0] == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      grid_write_address <= beat_count[10:3];
    end
  end

  assign grid_write_bank = bank;
  assign grid_write_data = row_data;

  // ==========================================================================
  // Beat stage and pilot store
  // ==========================================================================

  logic        beat_valid;
  logic [47:0] beat_data;
  logic [3:0]  beat_user;
  logic [47:0] previous_data;
  logic [1:0]  previous_pilot;
  logic [2:0]  beat_pair;
  logic [8:0]  beat_rb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept & live_now & ~(s_grid_tlast ^ at_last);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data      <= s_grid_tdata;
      beat_user      <= s_grid_tuser;
      previous_data  <= beat_data;
      previous_pilot <= beat_user[3:2];
      beat_pair      <= pair_count;
      beat_rb        <= rb_count;
    end
  end

  // PTRS position of the beat stage
  logic        rb_has_ptrs;
  logic [2:0]  trigger_pair;
  logic        trigger;
  logic [7:0]  ptrs_index;
  logic        offset_odd;
  logic        offset_end;

  assign rb_has_ptrs  = fill_spacing ? (beat_rb[1:0] == 2'd0) : ~beat_rb[0];
  assign offset_odd   = fill_offset[0];
  assign offset_end   = (fill_offset == 4'd11);
  assign trigger_pair = offset_end ? 3'd5 : 3'((fill_offset + 4'd1) >> 1);
  assign trigger      = beat_valid & rb_has_ptrs & (beat_pair == trigger_pair);
  assign ptrs_index   = fill_spacing ? 8'(beat_rb >> 2) : 8'(beat_rb >> 1);

  // Three REs around the PTRS, from the beat that completes them and the one before
  logic [23:0] window_minus;
  logic [23:0] window_centre;
  logic [23:0] window_plus;
  logic [1:0]  window_pilot;

  always_comb begin
    if (!offset_odd) begin
      window_minus  = previous_data[47:24];
      window_centre = beat_data[23:0];
      window_plus   = beat_data[47:24];
      window_pilot  = beat_user[1:0];
    end else if (!offset_end) begin
      window_minus  = previous_data[23:0];
      window_centre = previous_data[47:24];
      window_plus   = beat_data[23:0];
      window_pilot  = previous_pilot;
    end else begin
      window_minus  = beat_data[23:0];
      window_centre = beat_data[47:24];
      window_plus   = 24'd0;
      window_pilot  = beat_user[3:2];
    end
  end

  logic [1:0] pilot_store [2][PTRS_COUNT];

  always_ff @(posedge clk) begin
    if (trigger) begin
      pilot_store[bank][ptrs_index] <= window_pilot;
    end
  end

  // Read through a predecoded one-hot select, so that each index bit drives
  // a decoder rather than every entry
  logic [15:0] pilot_low;
  logic [8:0]  pilot_high;
  logic [1:0]  pilot_value;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      pilot_low[k] = (pilot_read_index[3:0] == 4'(k));
    end
    for (int k = 0; k < 9; k++) begin
      pilot_high[k] = (pilot_read_index[7:4] == 4'(k));
    end
    pilot_value = 2'd0;
    for (int b = 0; b < 2; b++) begin
      for (int index = 0; index < PTRS_COUNT; index++) begin
        if ((pilot_read_bank == 1'(b)) && pilot_high[index / 16] && pilot_low[index % 16]) begin
          pilot_value = pilot_value | pilot_store[b][index];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    pilot_read_value <= pilot_value;
  end

  // ==========================================================================
  // Channel read stage
  // ==========================================================================

  logic              first_pending;
  logic              read_valid;
  logic              read_issued;
  logic              read_ready;
  logic [2:0]        read_pipe;
  logic [23:0]       read_minus;
  logic [23:0]       read_centre;
  logic [23:0]       read_plus;
  logic [1:0]        read_pilot;
  logic              read_has_minus;
  logic              read_has_plus;
  logic              read_first;
  logic [1:0]        read_select;
  logic [23:0]       read_channel;
  logic              move;
  logic              push;
  logic              read_current;
  logic              read_waiting;
  logic              read_kill;

  logic [6:0]        word_index;

  // Word 3(r/8) + {0, 0, 1, 2} for r mod 8 = {0, 2, 4, 6}
  assign word_index = 7'(3 * beat_rb[8:3]) + {5'd0, beat_rb[2] & beat_rb[1], beat_rb[2] & ~beat_rb[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
    end else if (frame_start) begin
      first_pending <= 1'b1;
    end else if (push) begin
      first_pending <= 1'b0;
    end
  end

  // A frame that ends early gives up the PTRS still waiting for their channel
  // word, so that the next frame's first PTRS finds the stage free. A PTRS in
  // the multiplier finishes, and the next frame's first PTRS clears its sums.
  assign read_waiting = read_valid & read_current & ~move;
  assign push         = trigger & ~frame_drop;
  assign read_kill    = frame_drop & read_waiting;
  assign fit_read     = read_valid & ~read_issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_issued  <= 1'b0;
      read_ready   <= 1'b0;
      read_current <= 1'b0;
      read_pipe    <= 3'd0;
    end else begin
      if (read_kill) begin
        read_pipe <= 3'd0;
      end else begin
        read_pipe <= {read_pipe[1:0], fit_read & fit_read_grant};
      end
      if (push) begin
        read_current <= ~frame_end;
      end else if (frame_end) begin
        read_current <= 1'b0;
      end
      if (push) begin
        read_valid  <= 1'b1;
        read_issued <= 1'b0;
        read_ready  <= 1'b0;
      end else if (move || read_kill) begin
        read_valid  <= 1'b0;
        read_ready  <= 1'b0;
      end else begin
        if (fit_read && fit_read_grant) begin
          read_issued <= 1'b1;
        end
        if (read_pipe[2]) begin
          read_ready <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      read_minus       <= window_minus;
      read_centre      <= window_centre;
      read_plus        <= window_plus;
      read_pilot       <= window_pilot;
      read_has_minus   <= (fill_offset != 4'd0);
      read_has_plus    <= ~offset_end;
      read_first       <= first_pending;
      read_select      <= beat_rb[2:1];
      fit_read_address <= {fill_table, word_index};
    end
  end

  // H of the PTRS RB. The pilot sign is applied after the move, because the
  // multipliers need u only from their second cycle.
  always_ff @(posedge clk) begin
    if (read_pipe[2]) begin
      case (read_select)
        2'd0:    read_channel <= table_read_data[23:0];
        2'd1:    read_channel <= table_read_data[119:96];
        2'd2:    read_channel <= table_read_data[87:64];
        default: read_channel <= table_read_data[55:32];
      endcase
    end
  end

  // ==========================================================================
  // Multiply-accumulate
  // ==========================================================================

  // Nine accumulations per PTRS, one a cycle. For v = y(o-1), y(o+1) and u0
  // in turn they are |v|^2, re(conj(v) y(o)) and im(conj(v) y(o)).
  logic              mac_busy;
  logic              mac_last_op;
  logic [1:0]        mac_group;
  logic [1:0]        mac_kind;
  logic [23:0]       mac_minus;
  logic [23:0]       mac_centre;
  logic [23:0]       mac_plus;
  logic [23:0]       mac_channel;
  logic [1:0]        mac_pilot;
  logic signed [13:0] mac_u_re;
  logic signed [13:0] mac_u_im;
  logic              mac_has_minus;
  logic              mac_has_plus;
  logic              mac_first;

  assign mac_last_op = (mac_group == 2'd2) & (mac_kind == 2'd2);
  assign move        = read_ready & (~mac_busy | mac_last_op);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_busy  <= 1'b0;
      mac_group <= 2'd0;
      mac_kind  <= 2'd0;
    end else if (move) begin
      mac_busy  <= 1'b1;
      mac_group <= 2'd0;
      mac_kind  <= 2'd0;
    end else if (mac_busy) begin
      if (mac_last_op) begin
        mac_busy <= 1'b0;
      end else if (mac_kind == 2'd2) begin
        mac_kind  <= 2'd0;
        mac_group <= mac_group + 2'd1;
      end else begin
        mac_kind <= mac_kind + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      mac_minus     <= read_minus;
      mac_centre    <= read_centre;
      mac_plus      <= read_plus;
      mac_channel   <= read_channel;
      mac_pilot     <= read_pilot;
      mac_has_minus <= read_has_minus;
      mac_has_plus  <= read_has_plus;
      mac_first     <= read_first;
    end
  end

  // H times the pilot (sI + j sQ), exact
  logic signed [13:0] channel_re;
  logic signed [13:0] channel_im;
  logic signed [13:0] sign_i_re;
  logic signed [13:0] sign_i_im;
  logic signed [13:0] sign_q_re;
  logic signed [13:0] sign_q_im;

  assign channel_re = 14'(signed'(mac_channel[11:0]));
  assign channel_im = 14'(signed'(mac_channel[23:12]));
  assign sign_i_re  = mac_pilot[0] ? -channel_re : channel_re;
  assign sign_i_im  = mac_pilot[0] ? -channel_im : channel_im;
  assign sign_q_re  = mac_pilot[1] ? -channel_re : channel_re;
  assign sign_q_im  = mac_pilot[1] ? -channel_im : channel_im;

  always_ff @(posedge clk) begin
    mac_u_re <= sign_i_re - sign_q_im;
    mac_u_im <= sign_i_im + sign_q_re;
  end

  // Operand select
  logic signed [13:0] vector_re;
  logic signed [13:0] vector_im;
  logic signed [13:0] centre_re;
  logic signed [13:0] centre_im;
  logic               vector_used;
  logic signed [13:0] operand_a1;
  logic signed [13:0] operand_b1;
  logic signed [13:0] operand_a2;
  logic signed [13:0] operand_b2;

  assign centre_re = 14'(signed'(mac_centre[11:0]));
  assign centre_im = 14'(signed'(mac_centre[23:12]));

  always_comb begin
    case (mac_group)
      2'd0: begin
        vector_re   = 14'(signed'(mac_minus[11:0]));
        vector_im   = 14'(signed'(mac_minus[23:12]));
        vector_used = mac_has_minus;
      end
      2'd1: begin
        vector_re   = 14'(signed'(mac_plus[11:0]));
        vector_im   = 14'(signed'(mac_plus[23:12]));
        vector_used = mac_has_plus;
      end
      default: begin
        vector_re   = mac_u_re;
        vector_im   = mac_u_im;
        vector_used = 1'b1;
      end
    endcase
  end

  always_comb begin
    operand_a1 = vector_used ? vector_re : 14'sd0;
    operand_a2 = vector_used ? vector_im : 14'sd0;
    case (mac_kind)
      2'd0: begin
        operand_b1 = vector_re;
        operand_b2 = vector_im;
      end
      2'd1: begin
        operand_b1 = centre_re;
        operand_b2 = centre_im;
      end
      default: begin
        operand_b1 = centre_im;
        operand_b2 = centre_re;
      end
    endcase
  end

  // Operand, partial product, sum and accumulate stages
  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic signed [13:0] operand_x1;
  logic signed [13:0] operand_y1;
  logic signed [14:0] operand_x2;
  logic signed [13:0] operand_y2;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [20:0] product_1_low;
  logic signed [20:0] product_1_middle;
  logic signed [18:0] product_1_high;
  logic signed [20:0] product_2_low;
  logic signed [20:0] product_2_middle;
  logic signed [18:0] product_2_high;
  logic               sum_valid;
  logic               sum_first;
  logic               sum_last;
  logic signed [28:0] sum_1;
  logic signed [28:0] sum_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      operand_valid <= mac_busy;
      product_valid <= operand_valid;
      sum_valid     <= product_valid;
    end
  end

  // The second product of an imaginary part is subtracted, so its operand is
  // negated here, one bit wider, and the sum stage only adds. Each product
  // is at most 2^26 in magnitude, so each sum fits 29 bits and their total
  // fits the accumulator exactly. The two products are summed apart and
  // joined in the accumulate stage, which keeps the sum stage at three
  // operands.
  always_ff @(posedge clk) begin
    operand_first <= mac_first;
    operand_last  <= mac_last_op;
    operand_x1    <= operand_a1;
    operand_y1    <= operand_b1;
    operand_y2    <= operand_b2;
    if (mac_kind == 2'd2) begin
      operand_x2 <= -15'(operand_a2);
    end else begin
      operand_x2 <= 15'(operand_a2);
    end
  end

  // Partial products x * y[4:0], x * y[9:5] and x * y[13:10]
  always_ff @(posedge clk) begin
    product_first    <= operand_first;
    product_last     <= operand_last;
    product_1_low    <= operand_x1 * signed'({1'b0, operand_y1[4:0]});
    product_1_middle <= operand_x1 * signed'({1'b0, operand_y1[9:5]});
    product_1_high   <= operand_x1 * signed'(operand_y1[13:10]);
    product_2_low    <= operand_x2 * signed'({1'b0, operand_y2[4:0]});
    product_2_middle <= operand_x2 * signed'({1'b0, operand_y2[9:5]});
    product_2_high   <= operand_x2 * signed'(operand_y2[13:10]);
  end

  always_ff @(posedge clk) begin
    sum_first <= product_first;
    sum_last  <= product_last;
    sum_1     <= 29'(product_1_low) + 29'(signed'({product_1_middle, 5'd0})) + signed'({product_1_high, 10'd0});
    sum_2     <= 29'(product_2_low) + 29'(signed'({product_2_middle, 5'd0})) + signed'({product_2_high, 10'd0});
  end

  // Accumulators rotate once per operation, so the adder always takes the
  // head. After nine operations they are back in order.
  logic signed [33:0] accumulator [9];

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      for (int k = 0; k < 8; k++) begin
        accumulator[k] <= accumulator[k+1];
      end
      accumulator[8] <= (sum_first ? 34'sd0 : accumulator[0]) + 34'(sum_1) + 34'(sum_2);
    end
  end

  // ==========================================================================
  // Cross multiply-accumulate
  // ==========================================================================

  // Four accumulations per PTRS, one a cycle from the cycle after the move,
  // once u0 is registered: re and im of conj(y(o-1)) u0, then of
  // conj(y(o+1)) u0. The stages match the main pipeline and finish before
  // its last operation, so the fit close needs no change.
  logic              cross_busy;
  logic              cross_start;
  logic [1:0]        cross_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_start <= 1'b0;
      cross_busy  <= 1'b0;
      cross_op    <= 2'd0;
    end else begin
      cross_start <= move;
      if (cross_start) begin
        cross_busy <= 1'b1;
        cross_op   <= 2'd0;
      end else if (cross_busy) begin
        cross_op <= cross_op + 2'd1;
        if (cross_op == 2'd3) begin
          cross_busy <= 1'b0;
        end
      end
    end
  end

  // Operand select
  logic signed [13:0] cross_vector_re;
  logic signed [13:0] cross_vector_im;
  logic signed [13:0] cross_a1;
  logic signed [13:0] cross_b1;
  logic signed [13:0] cross_a2;
  logic signed [13:0] cross_b2;

  always_comb begin
    if (!cross_op[1]) begin
      cross_vector_re = mac_has_minus ? 14'(signed'(mac_minus[11:0])) : 14'sd0;
      cross_vector_im = mac_has_minus ? 14'(signed'(mac_minus[23:12])) : 14'sd0;
    end else begin
      cross_vector_re = mac_has_plus ? 14'(signed'(mac_plus[11:0])) : 14'sd0;
      cross_vector_im = mac_has_plus ? 14'(signed'(mac_plus[23:12])) : 14'sd0;
    end
    cross_a1 = cross_vector_re;
    cross_a2 = cross_vector_im;
    if (!cross_op[0]) begin
      cross_b1 = mac_u_re;
      cross_b2 = mac_u_im;
    end else begin
      cross_b1 = mac_u_im;
      cross_b2 = mac_u_re;
    end
  end

  // Operand, partial product, sum and accumulate stages
  logic               cross_operand_valid;
  logic               cross_operand_first;
  logic signed [13:0] cross_operand_x1;
  logic signed [13:0] cross_operand_y1;
  logic signed [14:0] cross_operand_x2;
  logic signed [13:0] cross_operand_y2;
  logic               cross_product_valid;
  logic               cross_product_first;
  logic signed [20:0] cross_product_1_low;
  logic signed [20:0] cross_product_1_middle;
  logic signed [18:0] cross_product_1_high;
  logic signed [20:0] cross_product_2_low;
  logic signed [20:0] cross_product_2_middle;
  logic signed [18:0] cross_product_2_high;
  logic               cross_sum_valid;
  logic               cross_sum_first;
  logic signed [28:0] cross_sum_1;
  logic signed [28:0] cross_sum_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_operand_valid <= 1'b0;
      cross_product_valid <= 1'b0;
      cross_sum_valid     <= 1'b0;
    end else begin
      cross_operand_valid <= cross_busy;
      cross_product_valid <= cross_operand_valid;
      cross_sum_valid     <= cross_product_valid;
    end
  end

  // Imaginary parts subtract the second product, as in the main pipeline
  always_ff @(posedge clk) begin
    cross_operand_first <= mac_first;
    cross_operand_x1    <= cross_a1;
    cross_operand_y1    <= cross_b1;
    cross_operand_y2    <= cross_b2;
    if (cross_op[0]) begin
      cross_operand_x2 <= -15'(cross_a2);
    end else begin
      cross_operand_x2 <= 15'(cross_a2);
    end
  end

  always_ff @(posedge clk) begin
    cross_product_first    <= cross_operand_first;
    cross_product_1_low    <= cross_operand_x1 * signed'({1'b0, cross_operand_y1[4:0]});
    cross_product_1_middle <= cross_operand_x1 * signed'({1'b0, cross_operand_y1[9:5]});
    cross_product_1_high   <= cross_operand_x1 * signed'(cross_operand_y1[13:10]);
    cross_product_2_low    <= cross_operand_x2 * signed'({1'b0, cross_operand_y2[4:0]});
    cross_product_2_middle <= cross_operand_x2 * signed'({1'b0, cross_operand_y2[9:5]});
    cross_product_2_high   <= cross_operand_x2 * signed'(cross_operand_y2[13:10]);
  end

  always_ff @(posedge clk) begin
    cross_sum_first <= cross_product_first;
    cross_sum_1     <= 29'(cross_product_1_low) + 29'(signed'({cross_product_1_middle, 5'd0})) +
                       signed'({cross_product_1_high, 10'd0});
    cross_sum_2     <= 29'(cross_product_2_low) + 29'(signed'({cross_product_2_middle, 5'd0})) +
                       signed'({cross_product_2_high, 10'd0});
  end

  logic signed [33:0] cross_accumulator [4];

  always_ff @(posedge clk) begin
    if (cross_sum_valid) begin
      for (int k = 0; k < 3; k++) begin
        cross_accumulator[k] <= cross_accumulator[k+1];
      end
      cross_accumulator[3] <= (cross_sum_first ? 34'sd0 : cross_accumulator[0]) + 34'(cross_sum_1) + 34'(cross_sum_2);
    end
  end

  // ==========================================================================
  // Fit close
  // ==========================================================================

  logic       completed;
  logic [1:0] outstanding;
  logic [1:0] outstanding_kept;
  logic [1:0] outstanding_next;
  logic       close_pending;
  logic [1:0] close_count;
  logic       close_now;

  assign completed = sum_valid & sum_last;
  assign close_now = close_pending & (close_count == 2'd0);

  // Count without a drop, as at a valid last beat
  assign outstanding_kept = outstanding + 2'(trigger) - 2'(completed);

  always_comb begin
    if (frame_drop) begin
      outstanding_next = outstanding - 2'(completed) - 2'(read_waiting);
    end else begin
      outstanding_next = outstanding_kept;
    end
  end

  // The fit closes once the PTRS taken before the last beat are all accumulated
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding   <= 2'd0;
      close_pending <= 1'b0;
      close_count   <= 2'd0;
      fit_done      <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      fit_done    <= close_now;
      if (frame_valid && live) begin
        close_pending <= 1'b1;
        close_count   <= outstanding_kept;
      end else if (close_now) begin
        close_pending <= 1'b0;
      end else if (completed) begin
        close_count <= close_count - 2'd1;
      end
    end
  end

  // Held until the next symbol closes its fit
  always_ff @(posedge clk) begin
    if (close_now) begin
      fit_ap <= accumulator[0][30:0];
      fit_np <= {accumulator[2][31:0], accumulator[1][31:0]};
      fit_cp <= {cross_accumulator[1], cross_accumulator[0]};
      fit_am <= accumulator[3][30:0];
      fit_nm <= {accumulator[5][31:0], accumulator[4][31:0]};
      fit_cm <= {cross_accumulator[3], cross_accumulator[2]};
      fit_a0 <= accumulator[6][32:0];
      fit_n0 <= {accumulator[8][32:0], accumulator[7][32:0]};
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // PTRS of one frame come at least twelve beats apart, and at least seven
  // across the end of a valid frame, so one waiting entry is enough
  always_ff @(posedge clk) begin
    if (rst_n && push) begin
      assert (!read_valid || move);
    end
  end

endmodule
