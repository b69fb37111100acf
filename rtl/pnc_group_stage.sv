// ============================================================================
// pnc_group_stage.sv
// Group reads, double buffer and lane feed
// ============================================================================

module pnc_group_stage #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,

  // Pass control
  input  logic                pass_start,
  input  logic                pass_two,
  input  logic                bank,
  input  logic                factor_buffer,
  input  logic                table_buffer,
  input  logic [1:0]          mod,

  // Grid and table reads
  output logic                grid_req,
  output logic                grid_bank,
  output logic [7:0]          grid_addr,
  input  logic [383:0]        grid_rdata,
  output logic                table_req,
  output logic [7:0]          table_addr,
  input  logic [127:0]        table_rdata,

  // Factor sets, both buffers
  input  logic [863:0]        factor_m,
  input  logic [767:0]        factor_g,
  input  logic [767:0]        factor_l,

  // Lane feed
  output logic [LANES-1:0]    lane_job_start,
  output logic [LANES-1:0]    lane_job_pass_two,
  output logic [2*LANES-1:0]  lane_job_mod,
  output logic [10*LANES-1:0] lane_job_tag,
  output logic [24*LANES-1:0] lane_feed_y,
  output logic [36*LANES-1:0] lane_feed_m,
  output logic [31:0]         lane_feed_g,
  output logic [31:0]         lane_feed_l,
  output logic [48*LANES-1:0] lane_feed_weight
);

  localparam int PERIOD    = 48 / LANES;
  localparam int GROUPS    = 66;
  localparam int JOB       = 24;
  localparam int JOB_FIRST = (LANES == 2) ? 17 : 41;
  localparam int FORWARD   = 26;

  // ==========================================================================
  // Period counter and reads
  // ==========================================================================

  logic       read_active;
  logic [6:0] read_group;
  logic [1:0] read_ring;
  logic [5:0] read_cycle;
  logic       read_pass_two;
  logic       read_bank;
  logic       read_factor_buffer;
  logic       read_table_buffer;
  logic [1:0] read_mod;

  logic       next_active;
  logic [6:0] next_group;
  logic [1:0] next_ring;
  logic [5:0] next_cycle;

  always_comb begin
    next_active = read_active;
    next_group  = read_group;
    next_ring   = read_ring;
    next_cycle  = read_cycle + 6'd1;
    if (pass_start) begin
      next_active = 1'b1;
      next_group  = '0;
      next_ring   = '0;
      next_cycle  = '0;
    end else if (read_cycle == 6'(PERIOD - 1)) begin
      next_cycle  = '0;
      next_group  = read_group + 7'd1;
      next_ring   = (read_ring == 2'd2) ? 2'd0 : read_ring + 2'd1;
      next_active = read_active && (read_group != 7'(GROUPS - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_group  <= '0;
      read_ring   <= '0;
      read_cycle  <= '0;
      grid_req    <= 1'b0;
      table_req   <= 1'b0;
    end else begin
      read_active <= next_active;
      read_group  <= next_group;
      read_ring   <= next_ring;
      read_cycle  <= next_cycle;
      grid_req    <= next_active && (next_cycle < 6'd3);
      table_req   <= next_active && (next_cycle < 6'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      read_pass_two      <= pass_two;
      read_bank          <= bank;
      read_factor_buffer <= factor_buffer;
      read_table_buffer  <= table_buffer;
      read_mod           <= mod;
    end
  end

  // Row 3g + c, table words 3(g/2) + c (even g) or 3(g/2) + 1 + c (odd g)
  always_ff @(posedge clk) begin
    grid_bank  <= pass_start ? bank : read_bank;
    grid_addr  <= 8'(3 * next_group) + 8'(next_cycle);
    table_addr <= {pass_start ? table_buffer : read_table_buffer, 7'd0}
                  + 8'(3 * next_group[6:1]) + 8'(next_group[0]) + 8'(next_cycle);
  end

  // ==========================================================================
  // Group double buffer
  // ==========================================================================

  logic [383:0] grid_buffer [2][3];
  logic [127:0] table_low;
  logic [95:0]  weight_buffer [2];
  logic [255:0] table_pair;

  assign table_pair = {table_rdata, table_low};

  always_ff @(posedge clk) begin
    if (read_active && (read_cycle >= 6'd3) && (read_cycle <= 6'd5)) begin
      grid_buffer[read_group[0]][2'(read_cycle - 6'd3)] <= grid_rdata;
    end
    if (read_active && (read_cycle == 6'd3)) begin
      table_low <= table_rdata;
    end
    if (read_active && (read_cycle == 6'd4)) begin
      for (int block = 0; block < 4; block++) begin
        // RB record {W.Q, W.I, H.Q, H.I}; odd groups start at bit 64
        weight_buffer[read_group[0]][24*block +: 24] <= read_group[0]
          ? table_pair[64 + 48*block + 24 +: 24]
          : table_pair[48*block + 24 +: 24];
      end
    end
  end

  // ==========================================================================
  // Feed: reverse sweep order
  // ==========================================================================

  // A group is fed in one period from cycle JOB_FIRST: both lanes at once
  // with two lanes, or its two RB pairs one after the other with one lane.
  // The feed counter runs one cycle ahead, because y and m leave through
  // registers: the buffer and factor selects take a third of the period, and
  // the lane's first stage needs the rest for the pre-scale tree.
  logic       feed_active;
  logic [5:0] feed_count;
  logic [6:0] feed_group;
  logic [1:0] feed_ring;
  logic       feed_pass_two;
  logic [1:0] feed_mod;
  logic       feed_factor_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_active <= 1'b0;
      feed_count  <= '0;
    end else if (read_active && (read_cycle == 6'(JOB_FIRST - 2))) begin
      feed_active <= 1'b1;
      feed_count  <= '0;
    end else if (feed_active) begin
      feed_active <= (feed_count != 6'(PERIOD - 1));
      feed_count  <= feed_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_active && (read_cycle == 6'(JOB_FIRST - 2))) begin
      feed_group         <= read_group;
      feed_ring          <= read_ring;
      feed_pass_two      <= read_pass_two;
      feed_mod           <= read_mod;
      feed_factor_buffer <= read_factor_buffer;
    end
  end

  logic       feed_pair;
  logic [4:0] feed_index;
  logic [3:0] feed_position;

  assign feed_pair     = (LANES == 1) && (feed_count >= 6'(JOB));
  assign feed_index    = feed_pair ? 5'(feed_count - 6'(JOB)) : 5'(feed_count);
  assign feed_position = 4'd11 - 4'(feed_index[4:1]);

  // Factor selects, one-hot over buffer and position
  function automatic logic [35:0] select_m(logic side, logic [3:0] position);
    logic [35:0] value;
    value = '0;
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int index = 0; index < 12; index++) begin
        if ((side == 1'(buffer)) && (position == 4'(index))) begin
          value = value | factor_m[36 * (12 * buffer + index) +: 36];
        end
      end
    end
    return value;
  endfunction

  function automatic logic [31:0] select_g(logic side, logic [3:0] position);
    logic [31:0] value;
    value = '0;
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int index = 0; index < 11; index++) begin
        if ((side == 1'(buffer)) && (position == 4'(index))) begin
          value = value | factor_g[32 * (12 * buffer + index) +: 32];
        end
      end
    end
    return value;
  endfunction

  function automatic logic [31:0] select_l(logic side, logic [3:0] position);
    logic [31:0] value;
    value = '0;
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int index = 1; index < 12; index++) begin
        if ((side == 1'(buffer)) && (position == 4'(index))) begin
          value = value | factor_l[32 * (12 * buffer + index) +: 32];
        end
      end
    end
    return value;
  endfunction

  logic [35:0] m_selected;

  assign m_selected = select_m(feed_factor_buffer, feed_position);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic       pair;
    logic [2:0] block;
    logic [5:0] subcarrier;

    // Lane n takes RBs 4g + 2n and 4g + 2n + 1, or pair by pair with one lane
    assign pair       = (LANES == 2) ? 1'(lane) : feed_pair;
    assign block      = {1'b0, pair, feed_index[0]};
    assign subcarrier = 6'(12 * block) + 6'(feed_position);

    // One-hot read over the subcarriers this lane can reach
    localparam int FIRST_SUBCARRIER = (LANES == 2) ? 24 * lane : 0;
    localparam int REACH            = (LANES == 2) ? 24 : 48;

    logic [23:0] buffer_read;

    always_comb begin
      buffer_read = '0;
      for (int side = 0; side < 2; side++) begin
        for (int index = FIRST_SUBCARRIER; index < FIRST_SUBCARRIER + REACH; index++) begin
          if ((feed_group[0] == 1'(side)) && (subcarrier == 6'(index))) begin
            buffer_read = buffer_read | grid_buffer[side][index / 16][24 * (index % 16) +: 24];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_job_start[lane] <= 1'b0;
      end else begin
        lane_job_start[lane] <= feed_active && (feed_index == 5'd0);
      end
    end

    always_ff @(posedge clk) begin
      lane_job_pass_two[lane]     <= feed_pass_two;
      lane_job_mod[2*lane +: 2]   <= feed_mod;
      lane_job_tag[10*lane +: 10] <= {feed_group, feed_ring, pair};
      lane_feed_y[24*lane +: 24]  <= buffer_read;
    end

    // m has one kept copy per lane, so each register drives one lane's trees
    (* keep *) always_ff @(posedge clk) begin
      lane_feed_m[36*lane +: 36] <= m_selected;
    end
  end

  // g of the RE fed one cycle earlier
  logic       fed_active;
  logic [3:0] fed_position;
  logic       fed_factor_buffer;
  logic       reverse_active;
  logic [3:0] reverse_position;
  logic       reverse_factor_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fed_active     <= 1'b0;
      reverse_active <= 1'b0;
    end else begin
      fed_active     <= feed_active;
      reverse_active <= fed_active;
    end
  end

  always_ff @(posedge clk) begin
    fed_position          <= feed_position;
    fed_factor_buffer     <= feed_factor_buffer;
    reverse_position      <= fed_position;
    reverse_factor_buffer <= fed_factor_buffer;
  end

  // Position 11 selects nothing, which gives w_12 = 0
  assign lane_feed_g = reverse_active ? select_g(reverse_factor_buffer, reverse_position) : '0;

  // Attributes of the job that the lanes start in this cycle
  logic [2:0] job_attributes;

  always_ff @(posedge clk) begin
    job_attributes <= {feed_factor_buffer, feed_group[0], feed_pair};
  end

  // ==========================================================================
  // Feed: forward sweep order
  // ==========================================================================

  // A job's forward sweep reads l from FORWARD cycles after its start, and a
  // slot's age is 0 one cycle after the start. Jobs are 24 cycles apart, so
  // two slots hold the jobs still waiting.
  logic       waiting_valid  [2];
  logic [4:0] waiting_age    [2];
  logic [2:0] waiting_job    [2];
  logic       waiting_select;
  logic       forward_begin;
  logic       forward_slot;

  localparam logic [4:0] BEGIN_AGE = 5'(FORWARD - 2);

  assign forward_begin = (waiting_valid[0] && (waiting_age[0] == BEGIN_AGE))
                       || (waiting_valid[1] && (waiting_age[1] == BEGIN_AGE));
  assign forward_slot  = waiting_valid[1] && (waiting_age[1] == BEGIN_AGE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_valid[0] <= 1'b0;
      waiting_valid[1] <= 1'b0;
      waiting_select   <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (waiting_valid[slot] && (waiting_age[slot] == BEGIN_AGE)) begin
          waiting_valid[slot] <= 1'b0;
        end
      end
      if (lane_job_start[0]) begin
        waiting_valid[waiting_select] <= 1'b1;
        waiting_select                <= ~waiting_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      waiting_age[slot] <= waiting_age[slot] + 5'd1;
    end
    if (lane_job_start[0]) begin
      waiting_age[waiting_select] <= '0;
      waiting_job[waiting_select] <= job_attributes;
    end
  end

  logic       forward_active;
  logic [4:0] forward_count;
  logic       forward_factor_buffer;
  logic       forward_buffer;
  logic       forward_pair;
  logic [3:0] forward_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_active <= 1'b0;
      forward_count  <= '0;
    end else if (forward_begin) begin
      forward_active <= 1'b1;
      forward_count  <= '0;
    end else if (forward_active) begin
      forward_active <= (forward_count != 5'(JOB - 1));
      forward_count  <= forward_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_begin) begin
      {forward_factor_buffer, forward_buffer, forward_pair} <= waiting_job[forward_slot];
    end
  end

  // l of forward position j; position 0 selects nothing (x_-1 = 0)
  assign forward_position = 4'(forward_count[4:1]);
  assign lane_feed_l = forward_active ? select_l(forward_factor_buffer, forward_position) : '0;

  // Weights of the lane's two RBs, sampled by the lane one cycle into the sweep
  for (genvar lane = 0; lane < LANES; lane++) begin : g_weight
    logic pair;

    assign pair = (LANES == 2) ? 1'(lane) : forward_pair;
    assign lane_feed_weight[48*lane +: 48] = weight_buffer[forward_buffer][48*pair +: 48];
  end

endmodule
