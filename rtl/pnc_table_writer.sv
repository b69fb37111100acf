// ============================================================================
// pnc_table_writer.sv
// Channel table packing into the table macro
// ============================================================================

module pnc_table_writer (
  input  logic         clk,
  input  logic         rst_n,

  // Channel table stream
  input  logic         s_chan_tvalid,
  output logic         s_chan_tready,
  input  logic [95:0]  s_chan_tdata,
  input  logic         s_chan_tlast,

  // Admission
  input  logic         config_loaded,
  input  logic [1:0]   table_claimed,

  // Table macro write port
  output logic         table_write,
  output logic [7:0]   table_write_address,
  output logic [127:0] table_write_data,
  input  logic         table_write_grant,

  // Table state
  output logic         table_valid,
  output logic         table_latest,
  output logic         frame_error
);

  localparam int FRAME_BEATS = 132;
  localparam int LAST_BEAT   = FRAME_BEATS - 1;

  // Fill in 32-bit units, 3 per beat and 4 per word
  localparam int FILL_BEAT   = 3;
  localparam int FILL_WORD   = 4;
  localparam int FILL_LIMIT  = 12 - FILL_BEAT;

  logic         ready;
  logic         ready_next;
  logic         ready_idle;
  logic         ready_going;
  logic         ready_good;
  logic         accept;
  logic         taken;
  logic         taken_end;
  logic [7:0]   held_count;
  logic         held_first;
  logic         held_at_last;
  logic         held_before_last;
  logic [7:0]   beat_count;
  logic [1:0]   beat_slot;
  logic         at_first;
  logic         at_last;
  logic         frame_last;
  logic         frame_good;
  logic [3:0]   fill;
  logic [3:0]   fill_left;
  logic [3:0]   fill_added;
  logic [3:0]   fill_next;
  logic [6:0]   word_count;
  logic [1:0]   word_slot;
  logic         target;
  logic         target_start;
  logic         latest_next;
  logic         valid_next;
  logic         word_written;
  logic [383:0] word_ring;

  // --------------------------------------------------------------------------
  // Beat and word accounting
  // --------------------------------------------------------------------------

  // The beat counter and its compares run one cycle behind the port, as in
  // the grid writer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken            <= 1'b0;
      taken_end        <= 1'b0;
      held_count       <= 8'd0;
      held_first       <= 1'b1;
      held_at_last     <= 1'b0;
      held_before_last <= 1'b0;
    end else begin
      taken            <= accept;
      taken_end        <= accept & frame_last;
      held_count       <= beat_count;
      held_first       <= (beat_count == 8'd0);
      held_at_last     <= (beat_count == 8'(LAST_BEAT));
      held_before_last <= (beat_count == 8'(LAST_BEAT - 1));
    end
  end

  always_comb begin
    if (taken_end) begin
      beat_count = 8'd0;
    end else if (taken) begin
      beat_count = held_count + 8'd1;
    end else begin
      beat_count = held_count;
    end
  end

  assign at_first = taken_end | (~taken & held_first);
  assign at_last  = ~taken_end & (taken ? held_before_last : held_at_last);

  // The top gates the port with rst_n itself. The claim on the buffer that a
  // new frame would take is applied behind the ready flop, so that a claim
  // made at the grid port reaches here through flops only.
  assign s_chan_tready = ready & ~(at_first & table_claimed[target_start]);
  assign accept        = s_chan_tvalid & s_chan_tready;
  assign frame_last    = s_chan_tlast | at_last;
  assign frame_good    = s_chan_tlast & at_last;
  assign frame_error   = accept & (s_chan_tlast ^ at_last);
  assign beat_slot     = beat_count[1:0];

  assign table_write  = (fill >= 4'(FILL_WORD));
  assign word_written = table_write & table_write_grant;
  assign fill_left    = word_written ? fill - 4'(FILL_WORD) : fill;
  assign fill_added   = fill_left + 4'(FILL_BEAT);

  always_comb begin
    if (!accept) begin
      fill_next = fill_left;
    end else if (frame_error) begin
      fill_next = 4'd0;
    end else begin
      fill_next = fill_added;
    end
  end

  // A valid frame becomes the latest table at its last beat. Its last words
  // drain within a few cycles, long before any symbol reads them.
  assign valid_next   = table_valid | (accept & frame_good);
  assign latest_next  = (accept & frame_good) ? target : table_latest;
  assign target_start = table_valid ? ~table_latest : 1'b0;

  // A frame starts only after the last frame has drained, so a word never
  // carries the wrong buffer address. Each case is decoded from flops and
  // the port drives only the final select.
  assign ready_idle  = at_first ? config_loaded & (fill_left == 4'd0) : (fill_left <= 4'(FILL_LIMIT));
  assign ready_going = (fill_added <= 4'(FILL_LIMIT));
  assign ready_good  = config_loaded & (fill_added == 4'd0);

  always_comb begin
    if (!accept) begin
      ready_next = ready_idle;
    end else if (!frame_last) begin
      ready_next = ready_going;
    end else if (frame_good) begin
      ready_next = ready_good;
    end else begin
      ready_next = config_loaded;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready        <= 1'b0;
      fill         <= 4'd0;
      word_count   <= 7'd0;
      word_slot    <= 2'd0;
      target       <= 1'b0;
      table_valid  <= 1'b0;
      table_latest <= 1'b0;
    end else begin
      ready        <= ready_next;
      fill         <= fill_next;
      table_valid  <= valid_next;
      table_latest <= latest_next;
      if (accept && at_first) begin
        target     <= target_start;
        word_count <= 7'd0;
        word_slot  <= 2'd0;
      end else if (word_written) begin
        word_count <= word_count + 7'd1;
        word_slot  <= (word_slot == 2'd2) ? 2'd0 : word_slot + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word ring
  // --------------------------------------------------------------------------

  // Beat 4u + k lands at bits 96k of the ring, word 3u + w leaves from bits 128w.
  // Each slot is written with a constant select. A variable select leaves Yosys
  // as a part-select with a negative index, which Verilator simulates wrongly.
  always_ff @(posedge clk) begin
    if (accept) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (beat_slot == 2'(slot)) begin
          word_ring[96*slot +: 96] <= s_chan_tdata;
        end
      end
    end
  end

  assign table_write_address = {target, word_count};
  assign table_write_data    = word_ring[128*word_slot +: 128];

endmodule
