// ============================================================================
// pnc_out_reorder.sv
// Lane results back to subcarrier order
// ============================================================================

module pnc_out_reorder #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,

  // Lane results
  input  logic [LANES-1:0]    lane_result_valid,
  input  logic [LANES-1:0]    lane_result_first,
  input  logic [28*LANES-1:0] lane_result,
  input  logic [LANES-1:0]    lane_result_pass_two,
  input  logic [10*LANES-1:0] lane_result_tag,

  // Decision words, pass one
  output logic                decision_req,
  output logic [7:0]          decision_addr,
  output logic [127:0]        decision_wdata,

  // Soft symbols, pass two
  output logic                m_sym_tvalid,
  output logic [55:0]         m_sym_tdata,
  output logic                m_sym_tlast
);

  // A group's first result arrives in cycle JOB_FIRST + 31 of its period g.
  // Its decision words go out at period g+3, c = 0..2, and its beats at
  // period g+4, c = 0..23, so both are fixed offsets from that arrival.
  localparam int PERIOD    = 48 / LANES;
  localparam int JOB_FIRST = (LANES == 2) ? 17 : 41;
  localparam int ARRIVAL   = JOB_FIRST + 31;
  localparam int DECISION  = 3 * PERIOD - ARRIVAL;
  localparam int BEAT      = 4 * PERIOD - ARRIVAL;
  localparam int LAST_BEAT = BEAT + 23;
  localparam int LAST_GROUP = 65;

  // ==========================================================================
  // RB store: three groups of four RBs, ring slot = group mod 3
  // ==========================================================================

  logic [27:0] store [3][4][12];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [4:0] count;
    logic [4:0] index;
    logic [1:0] ring;
    logic       pair;

    assign index = lane_result_first[lane] ? 5'd0 : count;
    assign ring  = lane_result_tag[10*lane+1 +: 2];
    assign pair  = lane_result_tag[10*lane];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (lane_result_valid[lane]) begin
        count <= index + 5'd1;
      end
    end

    // Result k is RB slot k & 1, position k / 2
    for (genvar block = 0; block < 4; block++) begin : g_block
      if ((LANES == 1) || (block / 2 == lane)) begin : g_writer
        for (genvar position = 0; position < 12; position++) begin : g_position
          for (genvar slot = 0; slot < 3; slot++) begin : g_ring
            always_ff @(posedge clk) begin
              if (lane_result_valid[lane] && (ring == 2'(slot))
                  && ({pair, index[0]} == 2'(block))
                  && (index[4:1] == 4'(position))) begin
                store[slot][block][position] <= lane_result[28*lane +: 28];
              end
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Group schedule
  // ==========================================================================

  logic       group_active   [3];
  logic       group_pass_two [3];
  logic [6:0] group_index    [3];
  logic [7:0] group_timer    [3];
  logic       arrival;
  logic [1:0] arrival_ring;

  // The group's first result is lane 0's first result of pair 0
  assign arrival      = lane_result_valid[0] && lane_result_first[0] && !lane_result_tag[0];
  assign arrival_ring = lane_result_tag[2:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 3; slot++) begin
        group_active[slot] <= 1'b0;
        group_timer[slot]  <= '0;
      end
    end else begin
      for (int slot = 0; slot < 3; slot++) begin
        if (arrival && (arrival_ring == 2'(slot))) begin
          group_active[slot] <= 1'b1;
          group_timer[slot]  <= 8'd1;
        end else if (group_active[slot]) begin
          group_active[slot] <= (group_timer[slot] != 8'(LAST_BEAT));
          group_timer[slot]  <= group_timer[slot] + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrival) begin
      group_pass_two[arrival_ring] <= lane_result_pass_two[0];
      group_index[arrival_ring]    <= lane_result_tag[9:3];
    end
  end

  // ==========================================================================
  // Decision words and beats, registered
  // ==========================================================================

  // The timer counts the cycles since arrival, and outputs are loaded one
  // cycle ahead of the cycle they are valid in. Their selects are decoded
  // one more cycle ahead, from the timer before its increment, so that the
  // store mux sees only flops. A slot that takes an arrival restarts at
  // timer 1, outside both windows. With no window open the picks rest on
  // word 0 and beat 0 of slot 0.
  logic [2:0]  word_in_window [3];
  logic [23:0] beat_in_window [3];
  logic [2:0]  word_pick [3];
  logic [23:0] beat_pick [3];
  logic        word_next;
  logic        beat_next;
  logic        beat_last_next;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      for (int number = 0; number < 3; number++) begin
        word_in_window[slot][number] = group_active[slot] && !group_pass_two[slot]
          && !(arrival && (arrival_ring == 2'(slot)))
          && (group_timer[slot] == 8'(DECISION - 2 + number));
      end
      for (int beat = 0; beat < 24; beat++) begin
        beat_in_window[slot][beat] = group_active[slot] && group_pass_two[slot]
          && !(arrival && (arrival_ring == 2'(slot)))
          && (group_timer[slot] == 8'(BEAT - 2 + beat));
      end
    end
  end

  // One-hot picks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 3; slot++) begin
        word_pick[slot] <= (slot == 0) ? 3'b001 : 3'b000;
        beat_pick[slot] <= (slot == 0) ? 24'd1 : 24'd0;
      end
      word_next      <= 1'b0;
      beat_next      <= 1'b0;
      beat_last_next <= 1'b0;
    end else begin
      word_next      <= 1'b0;
      beat_next      <= 1'b0;
      beat_last_next <= 1'b0;
      for (int slot = 0; slot < 3; slot++) begin
        word_pick[slot] <= word_in_window[slot];
        beat_pick[slot] <= beat_in_window[slot];
        if (|word_in_window[slot]) begin
          word_next <= 1'b1;
        end
        if (|beat_in_window[slot]) begin
          beat_next <= 1'b1;
        end
        if (beat_in_window[slot][23] && (group_index[slot] == 7'(LAST_GROUP))) begin
          beat_last_next <= 1'b1;
        end
      end
      if (!((|word_in_window[0]) || (|word_in_window[1]) || (|word_in_window[2]))) begin
        word_pick[0][0] <= 1'b1;
      end
      if (!((|beat_in_window[0]) || (|beat_in_window[1]) || (|beat_in_window[2]))) begin
        beat_pick[0][0] <= 1'b1;
      end
    end
  end

  // Word w holds subcarriers 16w .. 16w + 15 of the group, read one-hot
  logic [7:0]   word_address;
  logic [127:0] word_data;

  always_comb begin
    word_address = '0;
    word_data    = '0;
    for (int slot = 0; slot < 3; slot++) begin
      for (int number = 0; number < 3; number++) begin
        if (word_pick[slot][number]) begin
          if (word_next) begin
            word_address = word_address | (8'(3 * group_index[slot]) + 8'(number));
          end
          for (int lane = 0; lane < 16; lane++) begin
            word_data[8*lane +: 8] = word_data[8*lane +: 8]
              | store[slot][(16*number + lane) / 12][(16*number + lane) % 12][7:0];
          end
        end
      end
    end
  end

  // Beat n holds positions 2(n mod 6) and 2(n mod 6) + 1 of RB n / 6
  logic [55:0] beat_data;

  always_comb begin
    beat_data = '0;
    for (int slot = 0; slot < 3; slot++) begin
      for (int beat = 0; beat < 24; beat++) begin
        if (beat_pick[slot][beat]) begin
          beat_data = beat_data | {store[slot][beat / 6][2 * (beat % 6) + 1],
                                   store[slot][beat / 6][2 * (beat % 6)]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_req <= 1'b0;
      m_sym_tvalid <= 1'b0;
      m_sym_tlast  <= 1'b0;
    end else begin
      decision_req <= word_next;
      m_sym_tvalid <= beat_next;
      m_sym_tlast  <= beat_last_next;
    end
  end

  always_ff @(posedge clk) begin
    decision_addr  <= word_address;
    decision_wdata <= word_data;
    m_sym_tdata    <= beat_data;
  end

endmodule
