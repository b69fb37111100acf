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
  logic         accept;
  logic [7:0]   beat_count;
  logic [1:0]   beat_slot;
  logic         frame_last;
  logic         frame_good;
  logic [3:0]   fill;
  logic [3:0]   fill_next;
  logic [7:0]   count_next;
  logic [6:0]   word_count;
  logic [1:0]   word_slot;
  logic         target;
  logic         target_next;
  logic         target_start;
  logic         latest_next;
  logic         valid_next;
  logic         word_written;
  logic         ready_next;
  logic [383:0] word_ring;

  // The top gates the port with rst_n itself
  assign s_chan_tready = ready;
  assign accept        = s_chan_tvalid & s_chan_tready;
  assign frame_last    = s_chan_tlast | (beat_count == 8'(LAST_BEAT));
  assign frame_good    = s_chan_tlast & (beat_count == 8'(LAST_BEAT));
  assign frame_error   = accept & frame_last & ~frame_good;
  assign beat_slot     = beat_count[1:0];

  // --------------------------------------------------------------------------
  // Beat and word accounting
  // --------------------------------------------------------------------------

  assign table_write  = (fill >= 4'(FILL_WORD));
  assign word_written = table_write & table_write_grant;

  always_comb begin
    fill_next = fill;
    if (accept && frame_error) begin
      fill_next = 4'd0;
    end else begin
      if (accept) begin
        fill_next = fill_next + 4'(FILL_BEAT);
      end
      if (word_written) begin
        fill_next = fill_next - 4'(FILL_WORD);
      end
    end
  end

  always_comb begin
    count_next = beat_count;
    if (accept) begin
      if (frame_last) begin
        count_next = 8'd0;
      end else begin
        count_next = beat_count + 8'd1;
      end
    end
  end

  // A valid frame becomes the latest table at its last beat. Its last words
  // drain within a few cycles, long before any symbol reads them.
  assign valid_next   = table_valid | (accept & frame_good);
  assign latest_next  = (accept & frame_good) ? target : table_latest;
  assign target_next  = valid_next ? ~latest_next : 1'b0;
  assign target_start = table_valid ? ~table_latest : 1'b0;

  // A frame starts only into an unclaimed buffer, and only after the last
  // frame has drained, so a word never carries the wrong buffer address
  always_comb begin
    if (count_next == 8'd0) begin
      ready_next = config_loaded & (fill_next == 4'd0) & ~table_claimed[target_next];
    end else begin
      ready_next = (fill_next <= 4'(FILL_LIMIT));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready        <= 1'b0;
      beat_count   <= 8'd0;
      fill         <= 4'd0;
      word_count   <= 7'd0;
      word_slot    <= 2'd0;
      target       <= 1'b0;
      table_valid  <= 1'b0;
      table_latest <= 1'b0;
    end else begin
      ready        <= ready_next;
      beat_count   <= count_next;
      fill         <= fill_next;
      table_valid  <= valid_next;
      table_latest <= latest_next;
      if (accept && beat_count == 8'd0) begin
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
