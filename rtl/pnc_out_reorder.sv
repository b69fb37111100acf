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

  // The timer counts the cycles since arrival; outputs are loaded one
  // cycle ahead of the cycle they are valid in.
  logic         word_next;
  logic [1:0]   word_number;
  logic [1:0]   word_ring;
  logic [6:0]   word_group;
  logic         beat_next;
  logic [4:0]   beat_number;
  logic [1:0]   beat_ring;
  logic [6:0]   beat_group;

  always_comb begin
    word_next   = 1'b0;
    word_number = '0;
    word_ring   = '0;
    word_group  = '0;
    beat_next   = 1'b0;
    beat_number = '0;
    beat_ring   = '0;
    beat_group  = '0;
    for (int slot = 0; slot < 3; slot++) begin
      if (group_active[slot] && !group_pass_two[slot]
          && (group_timer[slot] >= 8'(DECISION - 1))
          && (group_timer[slot] <= 8'(DECISION + 1))) begin
        word_next   = 1'b1;
        word_number = 2'(group_timer[slot] - 8'(DECISION - 1));
        word_ring   = 2'(slot);
        word_group  = group_index[slot];
      end
      if (group_active[slot] && group_pass_two[slot]
          && (group_timer[slot] >= 8'(BEAT - 1))
          && (group_timer[slot] <= 8'(LAST_BEAT - 1))) begin
        beat_next   = 1'b1;
        beat_number = 5'(group_timer[slot] - 8'(BEAT - 1));
        beat_ring   = 2'(slot);
        beat_group  = group_index[slot];
      end
    end
  end

  // Word w holds subcarriers 16w .. 16w + 15 of the group, read one-hot
  logic [127:0] word_data;

  always_comb begin
    word_data = '0;
    for (int slot = 0; slot < 3; slot++) begin
      for (int number = 0; number < 3; number++) begin
        if ((word_ring == 2'(slot)) && (word_number == 2'(number))) begin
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
        if ((beat_ring == 2'(slot)) && (beat_number == 5'(beat))) begin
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
      m_sym_tlast  <= beat_next && (beat_group == 7'(LAST_GROUP)) && (beat_number == 5'd23);
    end
  end

  always_ff @(posedge clk) begin
    decision_addr  <= 8'(3 * word_group) + 8'(word_number);
    decision_wdata <= word_data;
    m_sym_tdata    <= beat_data;
  end

endmodule
