// ============================================================================
// pnc_lane.sv
// Two-RB substitution lane with weight and slicer
// ============================================================================

module pnc_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        job_start,
  input  logic        job_pass_two,
  input  logic [1:0]  job_mod,
  input  logic [9:0]  job_tag,
  input  logic [23:0] feed_y,
  input  logic [35:0] feed_m,
  input  logic [31:0] feed_g,
  input  logic [31:0] feed_l,
  input  logic [47:0] feed_weight,
  output logic        result_valid,
  output logic        result_first,
  output logic [27:0] result,
  output logic        result_pass_two,
  output logic [9:0]  result_tag
);

  localparam int PRESCALE_WIDTH = 32;
  localparam int LOOP_WIDTH     = 34;
  localparam int WEIGHT_WIDTH   = 30;

  localparam int LAST = 23;

  // ==========================================================================
  // Job control
  // ==========================================================================

  // Reverse sweep feed
  logic       feed_active;
  logic [4:0] feed_count;
  logic       feed_valid;
  logic [4:0] feed_index;

  assign feed_valid = job_start | feed_active;
  assign feed_index = job_start ? 5'd0 : feed_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_active <= 1'b0;
      feed_count  <= '0;
    end else if (job_start) begin
      feed_active <= 1'b1;
      feed_count  <= 5'd1;
    end else if (feed_active) begin
      feed_active <= (feed_count != 5'(LAST));
      feed_count  <= feed_count + 5'd1;
    end
  end

  // Jobs are at least 24 cycles apart
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(job_start && feed_active));
    end
  end

  // Stage tags, reverse sweep
  logic       l1_valid;
  logic       l2_valid;
  logic       l3_valid;
  logic       l4_valid;
  logic [4:0] l1_index;
  logic [4:0] l2_index;
  logic [4:0] l3_index;
  logic [4:0] l4_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
      l2_valid <= 1'b0;
      l3_valid <= 1'b0;
      l4_valid <= 1'b0;
    end else begin
      l1_valid <= feed_valid;
      l2_valid <= l1_valid;
      l3_valid <= l2_valid;
      l4_valid <= l3_valid;
    end
  end

  always_ff @(posedge clk) begin
    l1_index <= feed_index;
    l2_index <= l1_index;
    l3_index <= l2_index;
    l4_index <= l3_index;
  end

  // Forward sweep starts in the cycle that L4 holds the job's last RE
  logic forward_begin;
  logic forward_active;
  logic [4:0] forward_count;

  assign forward_begin = l3_valid && (l3_index == 5'(LAST));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_active <= 1'b0;
      forward_count  <= '0;
    end else if (forward_begin) begin
      forward_active <= 1'b1;
      forward_count  <= '0;
    end else if (forward_active) begin
      forward_active <= (forward_count != 5'(LAST));
      forward_count  <= forward_count + 5'd1;
    end
  end

  // Stage tags, forward sweep
  logic       l5_valid;
  logic       l6_valid;
  logic       l7_valid;
  logic [4:0] l5_index;
  logic [4:0] l6_index;
  logic [4:0] l7_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l5_valid <= 1'b0;
      l6_valid <= 1'b0;
      l7_valid <= 1'b0;
    end else begin
      l5_valid <= forward_active;
      l6_valid <= l5_valid;
      l7_valid <= l6_valid;
    end
  end

  always_ff @(posedge clk) begin
    l5_index <= forward_count;
    l6_index <= l5_index;
    l7_index <= l6_index;
  end

  // Job attributes. A job starts 24 cycles after the previous one at the
  // earliest, so two slots cover the 27 cycles up to its forward sweep.
  logic [12:0] job_slot [2];
  logic        job_write_select;
  logic        job_read_select;
  logic [12:0] forward_job;
  logic [12:0] weight_job;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_write_select <= 1'b0;
      job_read_select  <= 1'b0;
    end else begin
      if (job_start) begin
        job_write_select <= ~job_write_select;
      end
      if (l4_valid && (l4_index == 5'(LAST))) begin
        job_read_select <= ~job_read_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      job_slot[job_write_select] <= {job_tag, job_mod, job_pass_two};
    end
    if (l4_valid && (l4_index == 5'(LAST))) begin
      forward_job <= job_slot[job_read_select];
    end
    if (l6_valid && (l6_index == 5'd0)) begin
      weight_job <= forward_job;
    end
  end

  // ==========================================================================
  // L1, L2: select and pre-scale p = m y
  // ==========================================================================

  // A Booth digit is {neg, two, one}; flipping neg negates it
  function automatic logic [23:0] negated(logic [23:0] digits);
    logic [23:0] flipped;
    flipped = digits;
    for (int digit = 0; digit < 8; digit++) begin
      flipped[3*digit+2] = ~digits[3*digit+2];
    end
    return flipped;
  endfunction

  logic [17:0] y_digits_real;
  logic [17:0] y_digits_imag;
  logic [17:0] y_digits_imag_negated;

  pnc_cmul_encode #(.BITS(12)) u_encode_y_real (
    .value  (feed_y[11:0]),
    .digits (y_digits_real)
  );

  pnc_cmul_encode #(.BITS(12)) u_encode_y_imag (
    .value  (feed_y[23:12]),
    .digits (y_digits_imag)
  );

  assign y_digits_imag_negated = 18'(negated(24'(y_digits_imag)));

  // The tree stops at three rows; its last level runs in L2
  localparam int PRESCALE_CUT = 4;

  logic [3*PRESCALE_WIDTH-1:0] prescale_rows_real;
  logic [3*PRESCALE_WIDTH-1:0] prescale_rows_imag;

  pnc_cmul_tree #(
    .DIGITS       (6),
    .MULTIPLICAND (18),
    .WIDTH        (PRESCALE_WIDTH),
    .CONSTANT     (64'(1 << 12) - 1),
    .LAST         (PRESCALE_CUT)
  ) u_prescale_real (
    .digits_a       (y_digits_real),
    .multiplicand_a (feed_m[17:0]),
    .digits_b       (y_digits_imag_negated),
    .multiplicand_b (feed_m[35:18]),
    .rows_in        ('0),
    .rows_out       (prescale_rows_real)
  );

  pnc_cmul_tree #(
    .DIGITS       (6),
    .MULTIPLICAND (18),
    .WIDTH        (PRESCALE_WIDTH),
    .CONSTANT     (64'(1 << 12) - 1),
    .LAST         (PRESCALE_CUT)
  ) u_prescale_imag (
    .digits_a       (y_digits_imag),
    .multiplicand_a (feed_m[17:0]),
    .digits_b       (y_digits_real),
    .multiplicand_b (feed_m[35:18]),
    .rows_in        ('0),
    .rows_out       (prescale_rows_imag)
  );

  logic [3*PRESCALE_WIDTH-1:0] l1_prescale_real;
  logic [3*PRESCALE_WIDTH-1:0] l1_prescale_imag;

  always_ff @(posedge clk) begin
    l1_prescale_real <= prescale_rows_real;
    l1_prescale_imag <= prescale_rows_imag;
  end

  // L2 last level and round
  logic [3*PRESCALE_WIDTH-1:0] prescale_final_real;
  logic [3*PRESCALE_WIDTH-1:0] prescale_final_imag;

  pnc_cmul_tree #(
    .DIGITS       (6),
    .MULTIPLICAND (18),
    .WIDTH        (PRESCALE_WIDTH),
    .CONSTANT     (64'(1 << 12) - 1),
    .FIRST        (PRESCALE_CUT),
    .KIT_ADDERS   (1'b0)
  ) u_prescale_finish_real (
    .digits_a       ('0),
    .multiplicand_a ('0),
    .digits_b       ('0),
    .multiplicand_b ('0),
    .rows_in        (l1_prescale_real),
    .rows_out       (prescale_final_real)
  );

  pnc_cmul_tree #(
    .DIGITS       (6),
    .MULTIPLICAND (18),
    .WIDTH        (PRESCALE_WIDTH),
    .CONSTANT     (64'(1 << 12) - 1),
    .FIRST        (PRESCALE_CUT),
    .KIT_ADDERS   (1'b0)
  ) u_prescale_finish_imag (
    .digits_a       ('0),
    .multiplicand_a ('0),
    .digits_b       ('0),
    .multiplicand_b ('0),
    .rows_in        (l1_prescale_imag),
    .rows_out       (prescale_final_imag)
  );

  logic [15:0] prescaled_real;
  logic [15:0] prescaled_imag;

  pnc_cmul_round #(
    .WIDTH  (PRESCALE_WIDTH),
    .SHIFT  (13),
    .KEEP   (18),
    .ADDEND (1),
    .OFFSET (1'b0),
    .OUT    (16)
  ) u_prescale_round_real (
    .sum         (prescale_final_real[PRESCALE_WIDTH-1:0]),
    .carry       (prescale_final_real[2*PRESCALE_WIDTH-1:PRESCALE_WIDTH]),
    .addend      (1'b0),
    .total_plain (),
    .total_up    (),
    .round_up    (),
    .result      (prescaled_real)
  );

  pnc_cmul_round #(
    .WIDTH  (PRESCALE_WIDTH),
    .SHIFT  (13),
    .KEEP   (18),
    .ADDEND (1),
    .OFFSET (1'b0),
    .OUT    (16)
  ) u_prescale_round_imag (
    .sum         (prescale_final_imag[PRESCALE_WIDTH-1:0]),
    .carry       (prescale_final_imag[2*PRESCALE_WIDTH-1:PRESCALE_WIDTH]),
    .addend      (1'b0),
    .total_plain (),
    .total_up    (),
    .round_up    (),
    .result      (prescaled_imag)
  );

  // Reverse factor digits, one copy per real product. Every copy has its
  // own kept block, because Yosys merges identical registers and a keep on
  // the declaration alone does not stop it.
  logic [23:0] g_digits_real;
  logic [23:0] g_digits_real_negated;
  logic [23:0] g_digits_imag;
  logic [23:0] g_digits_imag_negated;

  pnc_cmul_encode #(.BITS(16)) u_encode_g_real (
    .value  (feed_g[15:0]),
    .digits (g_digits_real)
  );

  pnc_cmul_encode #(.BITS(16)) u_encode_g_imag (
    .value  (feed_g[31:16]),
    .digits (g_digits_imag)
  );

  assign g_digits_real_negated = negated(g_digits_real);
  assign g_digits_imag_negated = negated(g_digits_imag);

  logic [15:0] l2_prescaled_real;
  logic [15:0] l2_prescaled_imag;

  (* keep *) logic [23:0] l2_reverse_digits_real_a;
  (* keep *) logic [23:0] l2_reverse_digits_real_b;
  (* keep *) logic [23:0] l2_reverse_digits_imag_a;
  (* keep *) logic [23:0] l2_reverse_digits_imag_b;

  always_ff @(posedge clk) begin
    l2_prescaled_real        <= prescaled_real;
    l2_prescaled_imag        <= prescaled_imag;
  end

  (* keep *) always_ff @(posedge clk) begin
    l2_reverse_digits_real_a <= g_digits_real_negated;
  end

  (* keep *) always_ff @(posedge clk) begin
    l2_reverse_digits_real_b <= g_digits_imag;
  end

  (* keep *) always_ff @(posedge clk) begin
    l2_reverse_digits_imag_a <= g_digits_real_negated;
  end

  (* keep *) always_ff @(posedge clk) begin
    l2_reverse_digits_imag_b <= g_digits_imag_negated;
  end

  // ==========================================================================
  // L3, L4: reverse sweep w_i = p_i - g_i w_(i+1), closes in two cycles
  // ==========================================================================

  // Loop registers, one copy per real product
  (* keep *) logic [15:0] l4_reverse_real_a;
  (* keep *) logic [15:0] l4_reverse_real_b;
  (* keep *) logic [15:0] l4_reverse_imag_a;
  (* keep *) logic [15:0] l4_reverse_imag_b;

  // The loop trees stop at three rows; their last level runs with the round
  localparam int LOOP_CUT = 5;

  logic [3*LOOP_WIDTH-1:0] reverse_rows_real;
  logic [3*LOOP_WIDTH-1:0] reverse_rows_imag;

  // The rows hold -g w + 2^15 - 1, so the round adds p and subtracts
  pnc_cmul_tree #(
    .DIGITS       (8),
    .MULTIPLICAND (16),
    .WIDTH        (LOOP_WIDTH),
    .CONSTANT     (64'(1 << 15) - 1),
    .LAST         (LOOP_CUT)
  ) u_reverse_real (
    .digits_a       (l2_reverse_digits_real_a),
    .multiplicand_a (l4_reverse_real_a),
    .digits_b       (l2_reverse_digits_real_b),
    .multiplicand_b (l4_reverse_real_b),
    .rows_in        ('0),
    .rows_out       (reverse_rows_real)
  );

  pnc_cmul_tree #(
    .DIGITS       (8),
    .MULTIPLICAND (16),
    .WIDTH        (LOOP_WIDTH),
    .CONSTANT     (64'(1 << 15) - 1),
    .LAST         (LOOP_CUT)
  ) u_reverse_imag (
    .digits_a       (l2_reverse_digits_imag_a),
    .multiplicand_a (l4_reverse_imag_a),
    .digits_b       (l2_reverse_digits_imag_b),
    .multiplicand_b (l4_reverse_imag_b),
    .rows_in        ('0),
    .rows_out       (reverse_rows_imag)
  );

  logic [3*LOOP_WIDTH-1:0] l3_reverse_rows_real;
  logic [3*LOOP_WIDTH-1:0] l3_reverse_rows_imag;
  logic [15:0]             l3_prescaled_real;
  logic [15:0]             l3_prescaled_imag;

  always_ff @(posedge clk) begin
    l3_reverse_rows_real <= reverse_rows_real;
    l3_reverse_rows_imag <= reverse_rows_imag;
    l3_prescaled_real    <= l2_prescaled_real;
    l3_prescaled_imag    <= l2_prescaled_imag;
  end

  // L4 last level and round
  logic [3*LOOP_WIDTH-1:0] reverse_final_real;
  logic [3*LOOP_WIDTH-1:0] reverse_final_imag;

  pnc_cmul_tree #(
    .DIGITS       (8),
    .MULTIPLICAND (16),
    .WIDTH        (LOOP_WIDTH),
    .CONSTANT     (64'(1 << 15) - 1),
    .FIRST        (LOOP_CUT),
    .KIT_ADDERS   (1'b0)
  ) u_reverse_finish_real (
    .digits_a       ('0),
    .multiplicand_a ('0),
    .digits_b       ('0),
    .multiplicand_b ('0),
    .rows_in        (l3_reverse_rows_real),
    .rows_out       (reverse_final_real)
  );

  pnc_cmul_tree #(
    .DIGITS       (8),
    .MULTIPLICAND (16),
    .WIDTH        (LOOP_WIDTH),
    .CONSTANT     (64'(1 << 15) - 1),
    .FIRST        (LOOP_CUT),
    .KIT_ADDERS   (1'b0)
  ) u_reverse_finish_imag (
    .digits_a       ('0),
    .multiplicand_a ('0),
    .digits_b       ('0),
    .multiplicand_b ('0),
    .rows_in        (l3_reverse_rows_imag),
    .rows_out       (reverse_final_imag)
  );

  logic [15:0] reverse_real;
  logic [15:0] reverse_imag;

  pnc_cmul_round #(
    .WIDTH  (LOOP_WIDTH),
    .SHIFT  (16),
    .KEEP   (18),
    .ADDEND (16),
    .OUT    (16)
  ) u_reverse_round_real (
    .sum         (reverse_final_real[LOOP_WIDTH-1:0]),
    .carry       (reverse_final_real[2*LOOP_WIDTH-1:LOOP_WIDTH]),
    .addend      (l3_prescaled_real),
    .total_plain (),
    .total_up    (),
    .round_up    (),
    .result      (reverse_real)
  );

  pnc_cmul_round #(
    .WIDTH  (LOOP_WIDTH),
    .SHIFT  (16),
    .KEEP   (18),
    .ADDEND (16),
    .OUT    (16)
  ) u_reverse_round_imag (
    .sum         (reverse_final_imag[LOOP_WIDTH-1:0]),
    .carry       (reverse_final_imag[2*LOOP_WIDTH-1:LOOP_WIDTH]),
    .addend      (l3_prescaled_imag),
    .total_plain (),
    .total_up    (),
    .round_up    (),
    .result      (reverse_imag)
  );

  // Sweep buffer feed, one copy per interleave slot
  (* keep *) logic [31:0] l4_sweep_slot0;
  (* keep *) logic [31:0] l4_sweep_slot1;

  (* keep *) always_ff @(posedge clk) begin
    l4_reverse_real_a <= reverse_real;
  end

  (* keep *) always_ff @(posedge clk) begin
    l4_reverse_real_b <= reverse_imag;
  end

  (* keep *) always_ff @(posedge clk) begin
    l4_reverse_imag_a <= reverse_imag;
  end

  (* keep *) always_ff @(posedge clk) begin
    l4_reverse_imag_b <= reverse_real;
  end

  (* keep *) always_ff @(posedge clk) begin
    l4_sweep_slot0 <= {reverse_imag, reverse_real};
  end

  (* keep *) always_ff @(posedge clk) begin
    l4_sweep_slot1 <= {reverse_imag, reverse_real};
  end

  // ==========================================================================
  // Sweep buffer
  // ==========================================================================

  // One RB per slot. Each job writes positions in the mirror order of the
  // job before it, so the reverse sweep of job n+1 fills every entry right
  // after the forward sweep of job n has read it, and one copy suffices.
  logic        sweep_write_mirror;
  logic        sweep_read_mirror;
  logic [3:0]  sweep_write_position;
  logic [3:0]  sweep_write_entry;
  logic [31:0] sweep_buf_slot0 [12];
  logic [31:0] sweep_buf_slot1 [12];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_write_mirror <= 1'b0;
      sweep_read_mirror  <= 1'b0;
    end else begin
      if (l4_valid && (l4_index == 5'(LAST))) begin
        sweep_write_mirror <= ~sweep_write_mirror;
      end
      if (forward_active && (forward_count == 5'(LAST))) begin
        sweep_read_mirror <= ~sweep_read_mirror;
      end
    end
  end

  assign sweep_write_position = 4'd11 - 4'(l4_index[4:1]);
  assign sweep_write_entry    = sweep_write_mirror ? 4'd11 - sweep_write_position
                                                   : sweep_write_position;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 12; entry++) begin
      if (l4_valid && !l4_index[0] && (sweep_write_entry == 4'(entry))) begin
        sweep_buf_slot0[entry] <= l4_sweep_slot0;
      end
      if (l4_valid && l4_index[0] && (sweep_write_entry == 4'(entry))) begin
        sweep_buf_slot1[entry] <= l4_sweep_slot1;
      end
    end
  end

  // Read select of the next forward RE, one-hot over slot and entry. Each
  // half of the word has its own copy, so no select drives more than 16.
  logic       read_next_active;
  logic [4:0] read_next_count;
  logic       read_next_mirror;
  logic [3:0] read_next_position;
  logic [3:0] read_next_entry;
  logic [23:0] read_next_select;

  always_comb begin
    read_next_active = forward_begin || (forward_active && (forward_count != 5'(LAST)));
    read_next_count  = forward_begin ? 5'd0 : forward_count + 5'd1;
    read_next_mirror = (forward_active && (forward_count == 5'(LAST))) ? ~sweep_read_mirror
                                                                       : sweep_read_mirror;
    read_next_position = 4'(read_next_count[4:1]);
    read_next_entry    = read_next_mirror ? 4'd11 - read_next_position : read_next_position;
    read_next_select   = '0;
    read_next_select[12 * read_next_count[0] + read_next_entry] = read_next_active;
  end

  logic [23:0] l4_sweep_select_real;
  logic [23:0] l4_sweep_select_imag;

  (* keep *) always_ff @(posedge clk) begin
    l4_sweep_select_real <= read_next_select;
  end

  (* keep *) always_ff @(posedge clk) begin
    l4_sweep_select_imag <= read_next_select;
  end

  logic [31:0] sweep_read;

  always_comb begin
    sweep_read = '0;
    for (int entry = 0; entry < 12; entry++) begin
      sweep_read[15:0]  = sweep_read[15:0]
                        | (sweep_buf_slot0[entry][15:0] & {16{l4_sweep_select_real[entry]}})
                        | (sweep_buf_slot1[entry][15:0] & {16{l4_sweep_select_real[12+entry]}});
      sweep_read[31:16] = sweep_read[31:16]
                        | (sweep_buf_slot0[entry][31:16] & {16{l4_sweep_select_imag[entry]}})
                        | (sweep_buf_slot1[entry][31:16] & {16{l4_sweep_select_imag[12+entry]}});
    end
  end

  // ==========================================================================
  // L5, L6: forward sweep x_i = w_i - l_i x_(i-1), closes in two cycles
  // ==========================================================================

  logic [23:0] l_digits_real;
  logic [23:0] l_digits_real_negated;
  logic [23:0] l_digits_imag;
  logic [23:0] l_digits_imag_negated;

  pnc_cmul_encode #(.BITS(16)) u_encode_l_real (
    .value  (feed_l[15:0]),
    .digits (l_digits_real)
  );

  pnc_cmul_encode #(.BITS(16)) u_encode_l_imag (
    .value  (feed_l[31:16]),
    .digits (l_digits_imag)
  );

  assign l_digits_real_negated = negated(l_digits_real);
  assign l_digits_imag_negated = negated(l_digits_imag);

  (* keep *) logic [23:0] l4_forward_digits_real_a;
  (* keep *) logic [23:0] l4_forward_digits_real_b;
  (* keep *) logic [23:0] l4_forward_digits_imag_a;
  (* keep *) logic [23:0] l4_forward_digits_imag_b;

  (* keep *) always_ff @(posedge clk) begin
    l4_forward_digits_real_a <= l_digits_real_negated;
  end

  (* keep *) always_ff @(posedge clk) begin
    l4_forward_digits_real_b <= l_digits_imag;
  end

  (* keep *) always_ff @(posedge clk) begin
    l4_forward_digits_imag_a <= l_digits_real_negated;
  end

  (* keep *) always_ff @(posedge clk) begin
    l4_forward_digits_imag_b <= l_digits_imag_negated;
  end

  // Loop registers, one copy per real product
  (* keep *) logic [15:0] l6_forward_real_a;
  (* keep *) logic [15:0] l6_forward_real_b;
  (* keep *) logic [15:0] l6_forward_imag_a;
  (* keep *) logic [15:0] l6_forward_imag_b;

  logic [3*LOOP_WIDTH-1:0] forward_rows_real;
  logic [3*LOOP_WIDTH-1:0] forward_rows_imag;

  pnc_cmul_tree #(
    .DIGITS       (8),
    .MULTIPLICAND (16),
    .WIDTH        (LOOP_WIDTH),
    .CONSTANT     (64'(1 << 15) - 1),
    .LAST         (LOOP_CUT)
  ) u_forward_real (
    .digits_a       (l4_forward_digits_real_a),
    .multiplicand_a (l6_forward_real_a),
    .digits_b       (l4_forward_digits_real_b),
    .multiplicand_b (l6_forward_real_b),
    .rows_in        ('0),
    .rows_out       (forward_rows_real)
  );

  pnc_cmul_tree #(
    .DIGITS       (8),
    .MULTIPLICAND (16),
    .WIDTH        (LOOP_WIDTH),
    .CONSTANT     (64'(1 << 15) - 1),
    .LAST         (LOOP_CUT)
  ) u_forward_imag (
    .digits_a       (l4_forward_digits_imag_a),
    .multiplicand_a (l6_forward_imag_a),
    .digits_b       (l4_forward_digits_imag_b),
    .multiplicand_b (l6_forward_imag_b),
    .rows_in        ('0),
    .rows_out       (forward_rows_imag)
  );

  // Sweep buffer read and weight capture
  logic [3*LOOP_WIDTH-1:0] l5_forward_rows_real;
  logic [3*LOOP_WIDTH-1:0] l5_forward_rows_imag;
  logic [31:0]             l5_sweep;
  logic [47:0]             l5_weight;

  always_ff @(posedge clk) begin
    l5_forward_rows_real <= forward_rows_real;
    l5_forward_rows_imag <= forward_rows_imag;
    l5_sweep             <= sweep_read;
    if (l4_valid && (l4_index == 5'(LAST))) begin
      l5_weight <= feed_weight;
    end
  end

  // L6 last level and round
  logic [3*LOOP_WIDTH-1:0] forward_final_real;
  logic [3*LOOP_WIDTH-1:0] forward_final_imag;

  pnc_cmul_tree #(
    .DIGITS       (8),
    .MULTIPLICAND (16),
    .WIDTH        (LOOP_WIDTH),
    .CONSTANT     (64'(1 << 15) - 1),
    .FIRST        (LOOP_CUT),
    .KIT_ADDERS   (1'b0)
  ) u_forward_finish_real (
    .digits_a       ('0),
    .multiplicand_a ('0),
    .digits_b       ('0),
    .multiplicand_b ('0),
    .rows_in        (l5_forward_rows_real),
    .rows_out       (forward_final_real)
  );

  pnc_cmul_tree #(
    .DIGITS       (8),
    .MULTIPLICAND (16),
    .WIDTH        (LOOP_WIDTH),
    .CONSTANT     (64'(1 << 15) - 1),
    .FIRST        (LOOP_CUT),
    .KIT_ADDERS   (1'b0)
  ) u_forward_finish_imag (
    .digits_a       ('0),
    .multiplicand_a ('0),
    .digits_b       ('0),
    .multiplicand_b ('0),
    .rows_in        (l5_forward_rows_imag),
    .rows_out       (forward_final_imag)
  );

  logic [15:0] forward_real;
  logic [15:0] forward_imag;

  pnc_cmul_round #(
    .WIDTH  (LOOP_WIDTH),
    .SHIFT  (16),
    .KEEP   (18),
    .ADDEND (16),
    .OUT    (16)
  ) u_forward_round_real (
    .sum         (forward_final_real[LOOP_WIDTH-1:0]),
    .carry       (forward_final_real[2*LOOP_WIDTH-1:LOOP_WIDTH]),
    .addend      (l5_sweep[15:0]),
    .total_plain (),
    .total_up    (),
    .round_up    (),
    .result      (forward_real)
  );

  pnc_cmul_round #(
    .WIDTH  (LOOP_WIDTH),
    .SHIFT  (16),
    .KEEP   (18),
    .ADDEND (16),
    .OUT    (16)
  ) u_forward_round_imag (
    .sum         (forward_final_imag[LOOP_WIDTH-1:0]),
    .carry       (forward_final_imag[2*LOOP_WIDTH-1:LOOP_WIDTH]),
    .addend      (l5_sweep[31:16]),
    .total_plain (),
    .total_up    (),
    .round_up    (),
    .result      (forward_imag)
  );

  // Weight digits of the RB slot in L6, slot select copied per half
  logic        l5_weight_slot_real;
  logic        l5_weight_slot_imag;
  logic [23:0] weight_selected;

  (* keep *) always_ff @(posedge clk) begin
    l5_weight_slot_real <= forward_count[0];
  end

  (* keep *) always_ff @(posedge clk) begin
    l5_weight_slot_imag <= forward_count[0];
  end

  logic [17:0] weight_digits_real;
  logic [17:0] weight_digits_imag;
  logic [17:0] weight_digits_imag_negated;

  assign weight_selected = {l5_weight_slot_imag ? l5_weight[47:36] : l5_weight[23:12],
                            l5_weight_slot_real ? l5_weight[35:24] : l5_weight[11:0]};

  pnc_cmul_encode #(.BITS(12)) u_encode_weight_real (
    .value  (weight_selected[11:0]),
    .digits (weight_digits_real)
  );

  pnc_cmul_encode #(.BITS(12)) u_encode_weight_imag (
    .value  (weight_selected[23:12]),
    .digits (weight_digits_imag)
  );

  assign weight_digits_imag_negated = 18'(negated(24'(weight_digits_imag)));

  // Weight operands, one copy per real product
  (* keep *) logic [15:0] l6_weighted_real_a;
  (* keep *) logic [15:0] l6_weighted_real_b;
  (* keep *) logic [15:0] l6_weighted_imag_a;
  (* keep *) logic [15:0] l6_weighted_imag_b;
  (* keep *) logic [17:0] l6_weight_digits_real_a;
  (* keep *) logic [17:0] l6_weight_digits_real_b;
  (* keep *) logic [17:0] l6_weight_digits_imag_a;
  (* keep *) logic [17:0] l6_weight_digits_imag_b;

  (* keep *) always_ff @(posedge clk) begin
    l6_forward_real_a <= forward_real;
  end

  (* keep *) always_ff @(posedge clk) begin
    l6_forward_real_b <= forward_imag;
  end

  (* keep *) always_ff @(posedge clk) begin
    l6_forward_imag_a <= forward_imag;
  end

  (* keep *) always_ff @(posedge clk) begin
    l6_forward_imag_b <= forward_real;
  end

  (* keep *) always_ff @(posedge clk) begin
    l6_weighted_real_a <= forward_real;
  end

  (* keep *) always_ff @(posedge clk) begin
    l6_weighted_real_b <= forward_imag;
  end

  (* keep *) always_ff @(posedge clk) begin
    l6_weighted_imag_a <= forward_imag;
  end

  (* keep *) always_ff @(posedge clk) begin
    l6_weighted_imag_b <= forward_real;
  end

  (* keep *) always_ff @(posedge clk) begin
    l6_weight_digits_real_a <= weight_digits_real;
  end

  (* keep *) always_ff @(posedge clk) begin
    l6_weight_digits_real_b <= weight_digits_imag_negated;
  end

  (* keep *) always_ff @(posedge clk) begin
    l6_weight_digits_imag_a <= weight_digits_real;
  end

  (* keep *) always_ff @(posedge clk) begin
    l6_weight_digits_imag_b <= weight_digits_imag;
  end

  // ==========================================================================
  // L7, L8: weight e = W x, round, saturate, slice
  // ==========================================================================

  logic [3*WEIGHT_WIDTH-1:0] weight_rows_real;
  logic [3*WEIGHT_WIDTH-1:0] weight_rows_imag;

  pnc_cmul_tree #(
    .DIGITS       (6),
    .MULTIPLICAND (16),
    .WIDTH        (WEIGHT_WIDTH),
    .CONSTANT     (64'(1 << 9) - 1)
  ) u_weight_real (
    .digits_a       (l6_weight_digits_real_a),
    .multiplicand_a (l6_weighted_real_a),
    .digits_b       (l6_weight_digits_real_b),
    .multiplicand_b (l6_weighted_real_b),
    .rows_in        ('0),
    .rows_out       (weight_rows_real)
  );

  pnc_cmul_tree #(
    .DIGITS       (6),
    .MULTIPLICAND (16),
    .WIDTH        (WEIGHT_WIDTH),
    .CONSTANT     (64'(1 << 9) - 1)
  ) u_weight_imag (
    .digits_a       (l6_weight_digits_imag_a),
    .multiplicand_a (l6_weighted_imag_a),
    .digits_b       (l6_weight_digits_imag_b),
    .multiplicand_b (l6_weighted_imag_b),
    .rows_in        ('0),
    .rows_out       (weight_rows_imag)
  );

  logic [WEIGHT_WIDTH-1:0] l7_weight_sum_real;
  logic [WEIGHT_WIDTH-1:0] l7_weight_carry_real;
  logic [WEIGHT_WIDTH-1:0] l7_weight_sum_imag;
  logic [WEIGHT_WIDTH-1:0] l7_weight_carry_imag;

  always_ff @(posedge clk) begin
    l7_weight_sum_real   <= weight_rows_real[WEIGHT_WIDTH-1:0];
    l7_weight_carry_real <= weight_rows_real[2*WEIGHT_WIDTH-1:WEIGHT_WIDTH];
    l7_weight_sum_imag   <= weight_rows_imag[WEIGHT_WIDTH-1:0];
    l7_weight_carry_imag <= weight_rows_imag[2*WEIGHT_WIDTH-1:WEIGHT_WIDTH];
  end

  // L8 round
  logic [13:0] equalized_real;
  logic [13:0] equalized_imag;
  logic [18:0] weight_total_plain_real;
  logic [18:0] weight_total_plain_imag;
  logic [18:0] weight_total_up_real;
  logic [18:0] weight_total_up_imag;
  logic        weight_round_up_real;
  logic        weight_round_up_imag;

  pnc_cmul_round #(
    .WIDTH  (WEIGHT_WIDTH),
    .SHIFT  (10),
    .KEEP   (19),
    .ADDEND (1),
    .OFFSET (1'b0),
    .OUT    (14)
  ) u_weight_round_real (
    .sum         (l7_weight_sum_real),
    .carry       (l7_weight_carry_real),
    .addend      (1'b0),
    .total_plain (weight_total_plain_real),
    .total_up    (weight_total_up_real),
    .round_up    (weight_round_up_real),
    .result      (equalized_real)
  );

  pnc_cmul_round #(
    .WIDTH  (WEIGHT_WIDTH),
    .SHIFT  (10),
    .KEEP   (19),
    .ADDEND (1),
    .OFFSET (1'b0),
    .OUT    (14)
  ) u_weight_round_imag (
    .sum         (l7_weight_sum_imag),
    .carry       (l7_weight_carry_imag),
    .addend      (1'b0),
    .total_plain (weight_total_plain_imag),
    .total_up    (weight_total_up_imag),
    .round_up    (weight_round_up_imag),
    .result      (equalized_imag)
  );

  // Slicer
  // Index n is reached when e >= ceil((n - L/2) 2^24 / K), which is the
  // specification's floor(e K / 2^24) + L/2 with its clamp, without a multiplier.
  // Every threshold lies within +-2200, inside the 14-bit range, so the sum
  // before saturation gives the same index and the saturation is skipped.
  // The thresholds are built once at elaboration, so that no reader of the
  // RTL has to fold the 64-bit division of each call.
  function automatic logic signed [14:0] slice_threshold(int mod, int index);
    longint levels;
    longint scale;
    longint step;
    longint numerator;
    case (mod)
      0:       scale = 5793;
      1:       scale = 12953;
      2:       scale = 26545;
      default: scale = 53405;
    endcase
    levels    = longint'(2) << mod;
    step      = longint'(index) - levels / 2;
    numerator = step <<< 24;
    if (step >= 0) begin
      return 15'((numerator + scale - 1) / scale);
    end
    return 15'(-((-numerator) / scale));
  endfunction

  typedef logic signed [3:0][15:0][14:0] threshold_table_t;

  function automatic threshold_table_t slice_thresholds();
    threshold_table_t thresholds;
    for (int mod = 0; mod < 4; mod++) begin
      for (int level = 0; level < 16; level++) begin
        thresholds[mod][level] = slice_threshold(mod, level);
      end
    end
    return thresholds;
  endfunction

  localparam threshold_table_t THRESHOLDS = slice_thresholds();

  function automatic logic [3:0] slice_axis(logic signed [18:0] value, logic [1:0] mod);
    logic [15:0] above;
    logic [3:0]  index;
    above = '0;
    for (int level = 1; level < 16; level++) begin
      case (mod)
        2'd0:    above[level] = (level < 2)  && (value >= 19'($signed(THRESHOLDS[0][level])));
        2'd1:    above[level] = (level < 4)  && (value >= 19'($signed(THRESHOLDS[1][level])));
        2'd2:    above[level] = (level < 8)  && (value >= 19'($signed(THRESHOLDS[2][level])));
        default: above[level] = (value >= 19'($signed(THRESHOLDS[3][level])));
      endcase
    end
    // Thermometer to binary
    index = '0;
    for (int level = 1; level < 16; level++) begin
      if (above[level] && !((level < 15) && above[level+1])) begin
        index = 4'(level);
      end
    end
    return index;
  endfunction

  // Both roundings are sliced, so the late round bit only selects
  logic [1:0] weight_mod;
  logic [3:0] decision_real;
  logic [3:0] decision_imag;
  logic [7:0] decision;

  assign weight_mod    = weight_job[2:1];
  assign decision_real = weight_round_up_real ? slice_axis(weight_total_up_real, weight_mod)
                                              : slice_axis(weight_total_plain_real, weight_mod);
  assign decision_imag = weight_round_up_imag ? slice_axis(weight_total_up_imag, weight_mod)
                                              : slice_axis(weight_total_plain_imag, weight_mod);
  assign decision      = {decision_imag, decision_real};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_first <= 1'b0;
    end else begin
      result_valid <= l7_valid;
      result_first <= l7_valid && (l7_index == 5'd0);
    end
  end

  // The pass flag selects 28 result bits, so each half has its own copy
  logic l7_pass_two_real;
  logic l7_pass_two_imag;

  (* keep *) always_ff @(posedge clk) begin
    if (l6_valid && (l6_index == 5'd0)) begin
      l7_pass_two_real <= forward_job[0];
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (l6_valid && (l6_index == 5'd0)) begin
      l7_pass_two_imag <= forward_job[0];
    end
  end

  always_ff @(posedge clk) begin
    result_pass_two <= weight_job[0];
    result_tag      <= weight_job[12:3];
    result[13:0]    <= l7_pass_two_real ? equalized_real : {6'd0, decision};
    result[27:14]   <= l7_pass_two_imag ? equalized_imag : 14'd0;
  end

endmodule
