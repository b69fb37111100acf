// ============================================================================
// lane_tb.sv
// Lane against the reference model, random jobs
// ============================================================================

`timescale 1ns / 1ps

module lane_tb;

  localparam int MAX_JOBS = 4000;
  localparam int FEED_G   = 1;
  localparam int FEED_L   = 26;
  localparam int WEIGHT   = 27;
  localparam int LATENCY  = 31;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        job_start;
  logic        job_pass_two;
  logic [1:0]  job_mod;
  logic [9:0]  job_tag;
  logic [23:0] feed_y;
  logic [35:0] feed_m;
  logic [31:0] feed_g;
  logic [31:0] feed_l;
  logic [47:0] feed_weight;
  logic        result_valid;
  logic        result_first;
  logic [27:0] result;
  logic        result_pass_two;
  logic [9:0]  result_tag;

  pnc_lane dut (.*);

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [23:0] y_memory      [MAX_JOBS*24];
  logic [35:0] m_memory      [MAX_JOBS*12];
  logic [31:0] g_memory      [MAX_JOBS*12];
  logic [31:0] l_memory      [MAX_JOBS*12];
  logic [47:0] weight_memory [MAX_JOBS];
  logic [19:0] info_memory   [MAX_JOBS];
  logic [27:0] expect_memory [MAX_JOBS*24];
  longint      start_cycle   [MAX_JOBS];
  int          jobs;
  string       folder;

  initial begin
    int handle;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors folder");
    end
    handle = $fopen({folder, "/count.txt"}, "r");
    if (handle == 0 || $fscanf(handle, "%d", jobs) != 1) begin
      $fatal(1, "cannot read %s/count.txt", folder);
    end
    $fclose(handle);
    if (jobs > MAX_JOBS) begin
      $fatal(1, "too many jobs");
    end
    $readmemh({folder, "/y.hex"}, y_memory);
    $readmemh({folder, "/m.hex"}, m_memory);
    $readmemh({folder, "/g.hex"}, g_memory);
    $readmemh({folder, "/l.hex"}, l_memory);
    $readmemh({folder, "/weight.hex"}, weight_memory);
    $readmemh({folder, "/info.hex"}, info_memory);
    $readmemh({folder, "/expect.hex"}, expect_memory);
    start_cycle[0] = 10 + longint'(info_memory[0][19:13]);
    for (int job = 1; job < jobs; job++) begin
      start_cycle[job] = start_cycle[job-1] + 24 + longint'(info_memory[job][19:13]);
    end
  end

  // ==========================================================================
  // Stimulus, driven at the falling edge for cycle `cycle`
  // ==========================================================================

  longint cycle = 0;
  int     checked = 0;
  int     failed = 0;
  int     output_job = 0;
  int     output_index = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int job_at(longint offset, int length);
    for (int job = 0; job < jobs; job++) begin
      if ((cycle - offset >= start_cycle[job]) && (cycle - offset < start_cycle[job] + length)) begin
        return job;
      end
    end
    return -1;
  endfunction

  always @(negedge clk) begin
    int job;
    int index;
    int position;

    if (cycle == 4) begin
      rst_n <= 1'b1;
    end

    // Idle inputs carry noise so that the lane must not depend on them
    job_start    <= 1'b0;
    job_pass_two <= 1'($urandom);
    job_mod      <= 2'($urandom);
    job_tag      <= 10'($urandom);
    feed_y       <= 24'($urandom);
    feed_m       <= {4'($urandom), 32'($urandom)};
    feed_g       <= 32'($urandom);
    feed_l       <= 32'($urandom);
    feed_weight  <= {16'($urandom), 32'($urandom)};

    job = job_at(0, 24);
    if (job >= 0) begin
      index    = int'(cycle - start_cycle[job]);
      position = 11 - index / 2;
      job_start <= (index == 0);
      if (index == 0) begin
        job_pass_two <= info_memory[job][0];
        job_mod      <= info_memory[job][2:1];
        job_tag      <= info_memory[job][12:3];
      end
      feed_y <= y_memory[job*24 + index];
      feed_m <= m_memory[job*12 + position];
    end

    job = job_at(FEED_G, 24);
    if (job >= 0) begin
      index    = int'(cycle - FEED_G - start_cycle[job]);
      position = 11 - index / 2;
      feed_g <= (position == 11) ? 32'd0 : g_memory[job*12 + position];
    end

    job = job_at(FEED_L, 24);
    if (job >= 0) begin
      index    = int'(cycle - FEED_L - start_cycle[job]);
      position = index / 2;
      feed_l <= (position == 0) ? 32'd0 : l_memory[job*12 + position];
    end

    job = job_at(WEIGHT, 1);
    if (job >= 0) begin
      feed_weight <= weight_memory[job];
    end

    // Results of cycle `cycle`
    if (rst_n && result_valid) begin
      logic [27:0] expected;
      expected = expect_memory[output_job*24 + output_index];
      if (cycle != start_cycle[output_job] + LATENCY + output_index) begin
        $display("job %0d result %0d at cycle %0d, expected cycle %0d", output_job,
                 output_index, cycle, start_cycle[output_job] + LATENCY + output_index);
        failed++;
      end
      if (result !== expected || result_first !== (output_index == 0)
          || result_pass_two !== info_memory[output_job][0]
          || result_tag !== info_memory[output_job][12:3]) begin
        if (failed < 20) begin
          $display("job %0d result %0d: got %07h first %0d, expected %07h (pass two %0d mod %0d)",
                   output_job, output_index, result, result_first, expected,
                   info_memory[output_job][0], info_memory[output_job][2:1]);
        end
        failed++;
      end
      checked++;
      output_index++;
      if (output_index == 24) begin
        output_index = 0;
        output_job++;
      end
    end

    if (jobs > 0 && cycle > start_cycle[jobs-1] + LATENCY + 40) begin
      if (output_job != jobs) begin
        $display("only %0d of %0d jobs returned", output_job, jobs);
        failed++;
      end
      $display("lane: %0d results checked, %0d failed", checked, failed);
      if (failed != 0) begin
        $fatal(1, "lane test failed");
      end
      $finish;
    end
  end

endmodule
