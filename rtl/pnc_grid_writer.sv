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
  output logic [30:0]  fit_am,
  output logic [63:0]  fit_nm
);

  localparam int LAST_BEAT  = 1583;
  localparam int PTRS_COUNT = 132;

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic        ready;
  logic        ready_next;
  logic        accept;
  logic [10:0] beat_count;
  logic [10:0] count_next;
  logic [2:0]  pair_count;
  logic [8:0]  rb_count;
  logic        at_last;
  logic        live;
  logic        live_next;
  logic        bank;
  logic        frame_drop;
  logic        at_first;
  logic        before_last;

  // The top gates the port with rst_n itself
  assign s_grid_tready = ready;
  assign accept        = s_grid_tvalid & s_grid_tready;
  assign at_last       = (beat_count == 11'(LAST_BEAT));
  assign frame_start   = accept & at_first;
  assign frame_end     = accept & (s_grid_tlast | at_last);
  assign frame_valid   = accept & s_grid_tlast & at_last;
  assign frame_drop    = frame_end & ~frame_valid;
  assign live_next     = frame_start ? admit_live : live;

  always_comb begin
    count_next = beat_count;
    if (frame_end) begin
      count_next = 11'd0;
    end else if (accept) begin
      count_next = beat_count + 11'd1;
    end
  end

  // Ready is a register, so each condition is taken one cycle ahead. The
  // counter compares come from flops, only the final select sees the inputs.
  assign at_first    = (beat_count == 11'd0);
  assign before_last = (beat_count == 11'(LAST_BEAT - 1));

  always_comb begin
    if (frame_end) begin
      ready_next = admit_first;
    end else if (accept) begin
      ready_next = ~before_last | admit_last | ~live_next;
    end else if (at_first) begin
      ready_next = admit_first;
    end else if (at_last) begin
      ready_next = admit_last | ~live;
    end else begin
      ready_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready      <= 1'b0;
      beat_count <= 11'd0;
      pair_count <= 3'd0;
      rb_count   <= 9'd0;
      live       <= 1'b0;
      bank       <= 1'b0;
    end else begin
      ready      <= ready_next;
      beat_count <= count_next;
      live       <= live_next;
      if (frame_start) begin
        bank <= admit_bank;
      end
      if (frame_end) begin
        pair_count <= 3'd0;
        rb_count   <= 9'd0;
      end else if (accept) begin
        if (pair_count == 3'd5) begin
          pair_count <= 3'd0;
          rb_count   <= rb_count + 9'd1;
        end else begin
          pair_count <= pair_count + 3'd1;
        end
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
      grid_write <= accept & live_next & (beat_count[2:0] == 3'd7);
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
      beat_valid <= accept & live_next & ~frame_drop;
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

  always_ff @(posedge clk) begin
    pilot_read_value <= pilot_store[pilot_read_bank][pilot_read_index];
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
  logic signed [13:0] read_u_re;
  logic signed [13:0] read_u_im;
  logic              move;
  logic              push;
  logic              read_current;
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
  assign push      = trigger & ~frame_drop;
  assign read_kill = frame_drop & read_valid & read_current & ~move;
  assign fit_read  = read_valid & ~read_issued;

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

  // H of the PTRS RB times the pilot (sI + j sQ), exact
  logic [23:0]        channel;
  logic signed [13:0] channel_re;
  logic signed [13:0] channel_im;
  logic signed [13:0] sign_i_re;
  logic signed [13:0] sign_i_im;
  logic signed [13:0] sign_q_re;
  logic signed [13:0] sign_q_im;

  always_comb begin
    case (read_select)
      2'd0:    channel = table_read_data[23:0];
      2'd1:    channel = table_read_data[119:96];
      2'd2:    channel = table_read_data[87:64];
      default: channel = table_read_data[55:32];
    endcase
  end

  assign channel_re = 14'(signed'(channel[11:0]));
  assign channel_im = 14'(signed'(channel[23:12]));
  assign sign_i_re  = read_pilot[0] ? -channel_re : channel_re;
  assign sign_i_im  = read_pilot[0] ? -channel_im : channel_im;
  assign sign_q_re  = read_pilot[1] ? -channel_re : channel_re;
  assign sign_q_im  = read_pilot[1] ? -channel_im : channel_im;

  always_ff @(posedge clk) begin
    if (read_pipe[2]) begin
      read_u_re <= sign_i_re - sign_q_im;
      read_u_im <= sign_i_im + sign_q_re;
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
      mac_u_re      <= read_u_re;
      mac_u_im      <= read_u_im;
      mac_has_minus <= read_has_minus;
      mac_has_plus  <= read_has_plus;
      mac_first     <= read_first;
    end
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

  // Operand, product, sum and accumulate stages
  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic               operand_subtract;
  logic signed [13:0] operand_x1;
  logic signed [13:0] operand_y1;
  logic signed [13:0] operand_x2;
  logic signed [13:0] operand_y2;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               product_subtract;
  logic signed [27:0] product_1;
  logic signed [27:0] product_2;
  logic               sum_valid;
  logic               sum_first;
  logic               sum_last;
  logic signed [28:0] sum;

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

  always_ff @(posedge clk) begin
    operand_first    <= mac_first;
    operand_last     <= mac_last_op;
    operand_subtract <= (mac_kind == 2'd2);
    operand_x1       <= operand_a1;
    operand_y1       <= operand_b1;
    operand_x2       <= operand_a2;
    operand_y2       <= operand_b2;
    product_first    <= operand_first;
    product_last     <= operand_last;
    product_subtract <= operand_subtract;
    product_1        <= operand_x1 * operand_y1;
    product_2        <= operand_x2 * operand_y2;
    sum_first        <= product_first;
    sum_last         <= product_last;
    if (product_subtract) begin
      sum <= 29'(product_1) - 29'(product_2);
    end else begin
      sum <= 29'(product_1) + 29'(product_2);
    end
  end

  // Accumulators rotate once per operation, so the adder always takes the
  // head. After nine operations they are back in order.
  logic signed [33:0] accumulator [9];

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      for (int k = 0; k < 8; k++) begin
        accumulator[k] <= accumulator[k+1];
      end
      accumulator[8] <= (sum_first ? 34'sd0 : accumulator[0]) + 34'(sum);
    end
  end

  // ==========================================================================
  // Fit close
  // ==========================================================================

  logic       completed;
  logic [1:0] outstanding;
  logic [1:0] outstanding_next;
  logic       close_pending;
  logic [1:0] close_count;
  logic       close_now;

  assign completed = sum_valid & sum_last;
  assign close_now = close_pending & (close_count == 2'd0);

  always_comb begin
    outstanding_next = outstanding + 2'(push) - 2'(completed) - 2'(read_kill);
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
        close_count   <= outstanding_next;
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
      fit_am <= accumulator[3][30:0];
      fit_nm <= {accumulator[5][31:0], accumulator[4][31:0]};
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
