// ============================================================================
// pnc_top.sv
// Phase-noise ICI equalizer, one layer of one carrier
// ============================================================================

module pnc_top #(
  parameter int LANES = 1
) (
  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // Grid input
  input  logic        s_grid_tvalid,
  output logic        s_grid_tready,
  input  logic [47:0] s_grid_tdata,
  input  logic [3:0]  s_grid_tuser,
  input  logic        s_grid_tlast,

  // Channel table input
  input  logic        s_chan_tvalid,
  output logic        s_chan_tready,
  input  logic [95:0] s_chan_tdata,
  input  logic        s_chan_tlast,

  // Soft symbols
  output logic        m_sym_tvalid,
  output logic [55:0] m_sym_tdata,
  output logic        m_sym_tlast,

  // APB4
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 16'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic apb_rst_n;

  pnc_reset_sync u_rst_sync_core (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  pnc_reset_sync u_rst_sync_apb (
    .clk         (pclk),
    .async_rst_n (presetn),
    .sync_rst_n  (apb_rst_n)
  );

  // ==========================================================================
  // Coarse clock gates
  // ==========================================================================

  logic enable_group;
  logic enable_refit;
  logic enable_solver;
  logic enable_factor;
  logic clk_group;
  logic clk_refit;
  logic clk_solver;
  logic clk_factor;

  pnc_clock_gate u_gate_group (
    .clk         (clk),
    .enable      (enable_group),
    .test_enable (scan_en),
    .gated_clk   (clk_group)
  );

  pnc_clock_gate u_gate_refit (
    .clk         (clk),
    .enable      (enable_refit),
    .test_enable (scan_en),
    .gated_clk   (clk_refit)
  );

  pnc_clock_gate u_gate_solver (
    .clk         (clk),
    .enable      (enable_solver),
    .test_enable (scan_en),
    .gated_clk   (clk_solver)
  );

  pnc_clock_gate u_gate_factor (
    .clk         (clk),
    .enable      (enable_factor),
    .test_enable (scan_en),
    .gated_clk   (clk_factor)
  );

  // ==========================================================================
  // Register bank
  // ==========================================================================

  logic [1:0]  config_mod;
  logic        config_spacing;
  logic [3:0]  config_offset;
  logic        config_loaded;
  logic        table_valid;
  logic        table_latest;
  logic        status_busy;
  logic        status_last_fallback;
  logic [7:0]  status_grid_errors;
  logic [7:0]  status_table_errors;
  logic [7:0]  status_dropped;
  logic [7:0]  status_fallbacks;
  logic [15:0] status_symbols;
  logic [31:0] refined_j0;
  logic [31:0] refined_jp;
  logic [31:0] refined_jm;

  pnc_regs u_regs (
    .pclk                 (pclk),
    .apb_rst_n            (apb_rst_n),
    .paddr                (paddr),
    .psel                 (psel),
    .penable              (penable),
    .pwrite               (pwrite),
    .pwdata               (pwdata),
    .pstrb                (pstrb),
    .prdata               (prdata),
    .pready               (pready),
    .pslverr              (pslverr),
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .config_mod           (config_mod),
    .config_spacing       (config_spacing),
    .config_offset        (config_offset),
    .config_loaded        (config_loaded),
    .status_table_valid   (table_valid),
    .status_busy          (status_busy),
    .status_last_fallback (status_last_fallback),
    .status_grid_errors   (status_grid_errors),
    .status_table_errors  (status_table_errors),
    .status_dropped       (status_dropped),
    .status_fallbacks     (status_fallbacks),
    .status_symbols       (status_symbols),
    .status_tap_j0        (refined_j0),
    .status_tap_jp        (refined_jp),
    .status_tap_jm        (refined_jm)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic        admit_first;
  logic        admit_last;
  logic        admit_bank;
  logic        admit_live;
  logic        frame_start;
  logic        frame_end;
  logic        frame_valid;
  logic        fit_done;
  logic        fill_spacing;
  logic [3:0]  fill_offset;
  logic        fill_table;
  logic        table_frame_error;
  logic [1:0]  table_claimed;
  logic        solver_start_pass_one;
  logic        solver_start_refit;
  logic        solver_done_refit;
  logic        solver_fallback;
  logic        factor_start;
  logic        factor_buffer;
  logic        pass_start;
  logic        pass_number;
  logic        pass_bank;
  logic        pass_factor_buffer;
  logic        pass_table;
  logic [1:0]  pass_mod;
  logic        refit_start;
  logic        refit_bank;
  logic        refit_table;
  logic [1:0]  refit_mod;
  logic        refit_spacing;
  logic [3:0]  refit_offset;
  logic        symbol_valid;
  logic        symbol_last;

  pnc_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .config_mod            (config_mod),
    .config_spacing        (config_spacing),
    .config_offset         (config_offset),
    .config_loaded         (config_loaded),
    .admit_first           (admit_first),
    .admit_last            (admit_last),
    .admit_bank            (admit_bank),
    .admit_live            (admit_live),
    .frame_start           (frame_start),
    .frame_end             (frame_end),
    .frame_valid           (frame_valid),
    .fit_done              (fit_done),
    .fill_spacing          (fill_spacing),
    .fill_offset           (fill_offset),
    .fill_table            (fill_table),
    .table_valid           (table_valid),
    .table_latest          (table_latest),
    .table_frame_error     (table_frame_error),
    .table_claimed         (table_claimed),
    .solver_start_pass_one (solver_start_pass_one),
    .solver_start_refit    (solver_start_refit),
    .solver_done_refit     (solver_done_refit),
    .solver_fallback       (solver_fallback),
    .factor_start          (factor_start),
    .factor_buffer         (factor_buffer),
    .pass_start            (pass_start),
    .pass_number           (pass_number),
    .pass_bank             (pass_bank),
    .pass_factor_buffer    (pass_factor_buffer),
    .pass_table            (pass_table),
    .pass_mod              (pass_mod),
    .refit_start           (refit_start),
    .refit_bank            (refit_bank),
    .refit_table           (refit_table),
    .refit_mod             (refit_mod),
    .refit_spacing         (refit_spacing),
    .refit_offset          (refit_offset),
    .symbol_done           (symbol_valid & symbol_last),
    .enable_group          (enable_group),
    .enable_refit          (enable_refit),
    .enable_solver         (enable_solver),
    .enable_factor         (enable_factor),
    .status_busy           (status_busy),
    .status_last_fallback  (status_last_fallback),
    .status_grid_errors    (status_grid_errors),
    .status_table_errors   (status_table_errors),
    .status_dropped        (status_dropped),
    .status_fallbacks      (status_fallbacks),
    .status_symbols        (status_symbols)
  );

  // ==========================================================================
  // Writers
  // ==========================================================================

  logic         writer_grid_write;
  logic         writer_grid_bank;
  logic [7:0]   writer_grid_address;
  logic [383:0] writer_grid_data;
  logic         fit_read;
  logic [7:0]   fit_read_address;
  logic         fit_read_grant;
  logic [127:0] table_read_data;
  logic         pilot_bank;
  logic [7:0]   pilot_index;
  logic [1:0]   pilot_value;
  logic [32:0]  fit_a0;
  logic [65:0]  fit_n0;
  logic [30:0]  fit_ap;
  logic [63:0]  fit_np;
  logic [67:0]  fit_cp;
  logic [30:0]  fit_am;
  logic [63:0]  fit_nm;
  logic [67:0]  fit_cm;
  logic         table_write;
  logic [7:0]   table_write_address;
  logic [127:0] table_write_data;
  logic         table_write_grant;
  logic         grid_ready;
  logic         table_ready;

  pnc_grid_writer u_grid_writer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .s_grid_tvalid      (s_grid_tvalid),
    .s_grid_tready      (grid_ready),
    .s_grid_tdata       (s_grid_tdata),
    .s_grid_tuser       (s_grid_tuser),
    .s_grid_tlast       (s_grid_tlast),
    .admit_first        (admit_first),
    .admit_last         (admit_last),
    .admit_bank         (admit_bank),
    .admit_live         (admit_live),
    .frame_start        (frame_start),
    .frame_end          (frame_end),
    .frame_valid        (frame_valid),
    .fill_spacing       (fill_spacing),
    .fill_offset        (fill_offset),
    .fill_table         (fill_table),
    .grid_write         (writer_grid_write),
    .grid_write_bank    (writer_grid_bank),
    .grid_write_address (writer_grid_address),
    .grid_write_data    (writer_grid_data),
    .fit_read           (fit_read),
    .fit_read_address   (fit_read_address),
    .fit_read_grant     (fit_read_grant),
    .table_read_data    (table_read_data),
    .pilot_read_bank    (pilot_bank),
    .pilot_read_index   (pilot_index),
    .pilot_read_value   (pilot_value),
    .fit_done           (fit_done),
    .fit_a0             (fit_a0),
    .fit_n0             (fit_n0),
    .fit_ap             (fit_ap),
    .fit_np             (fit_np),
    .fit_cp             (fit_cp),
    .fit_am             (fit_am),
    .fit_nm             (fit_nm),
    .fit_cm             (fit_cm)
  );

  pnc_table_writer u_table_writer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .s_chan_tvalid       (s_chan_tvalid),
    .s_chan_tready       (table_ready),
    .s_chan_tdata        (s_chan_tdata),
    .s_chan_tlast        (s_chan_tlast),
    .config_loaded       (config_loaded),
    .table_claimed       (table_claimed),
    .table_write         (table_write),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .table_write_grant   (table_write_grant),
    .table_valid         (table_valid),
    .table_latest        (table_latest),
    .frame_error         (table_frame_error)
  );

  // ==========================================================================
  // Tap solver and factor unit
  // ==========================================================================

  logic [35:0]  refit_a00;
  logic [35:0]  refit_a11;
  logic [35:0]  refit_a22;
  logic [73:0]  refit_a01;
  logic [73:0]  refit_a02;
  logic [73:0]  refit_a12;
  logic [69:0]  refit_b0;
  logic [69:0]  refit_b1;
  logic [69:0]  refit_b2;
  logic [31:0]  tap_j0;
  logic [31:0]  tap_jp;
  logic [31:0]  tap_jm;
  logic [431:0] factor_buffer0_m;
  logic [383:0] factor_buffer0_g;
  logic [383:0] factor_buffer0_l;
  logic [431:0] factor_buffer1_m;
  logic [383:0] factor_buffer1_g;
  logic [383:0] factor_buffer1_l;

  /* verilator lint_off PINCONNECTEMPTY */
  pnc_tap_solver u_tap_solver (
    .clk            (clk_solver),
    .rst_n          (core_rst_n),
    .start_pass_one (solver_start_pass_one),
    .fit_a0         (fit_a0),
    .fit_n0         (fit_n0),
    .fit_ap         (fit_ap),
    .fit_np         (fit_np),
    .fit_cp         (fit_cp),
    .fit_am         (fit_am),
    .fit_nm         (fit_nm),
    .fit_cm         (fit_cm),
    .start_refit    (solver_start_refit),
    .refit_a00      (refit_a00),
    .refit_a11      (refit_a11),
    .refit_a22      (refit_a22),
    .refit_a01      (refit_a01),
    .refit_a02      (refit_a02),
    .refit_a12      (refit_a12),
    .refit_b0       (refit_b0),
    .refit_b1       (refit_b1),
    .refit_b2       (refit_b2),
    .done_pass_one  (),
    .done_refit     (solver_done_refit),
    .fallback       (solver_fallback),
    .tap_j0         (tap_j0),
    .tap_jp         (tap_jp),
    .tap_jm         (tap_jm),
    .refined_j0     (refined_j0),
    .refined_jp     (refined_jp),
    .refined_jm     (refined_jm)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  /* verilator lint_off PINCONNECTEMPTY */
  pnc_factor u_factor (
    .clk       (clk_factor),
    .rst_n     (core_rst_n),
    .start     (factor_start),
    .buffer    (factor_buffer),
    .tap_j0    (tap_j0),
    .tap_jp    (tap_jp),
    .tap_jm    (tap_jm),
    .done      (),
    .buffer0_m (factor_buffer0_m),
    .buffer0_g (factor_buffer0_g),
    .buffer0_l (factor_buffer0_l),
    .buffer1_m (factor_buffer1_m),
    .buffer1_g (factor_buffer1_g),
    .buffer1_l (factor_buffer1_l)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Refit
  // ==========================================================================

  logic         refit_dec_req;
  logic [7:0]   refit_dec_address;
  logic         refit_grid_req;
  logic         refit_grid_bank;
  logic [7:0]   refit_grid_address;
  logic         refit_table_req;
  logic [7:0]   refit_table_address;
  logic [127:0] dec_read_data;
  logic [383:0] grid_read_data;

  /* verilator lint_off PINCONNECTEMPTY */
  pnc_refit #(.LANES (LANES)) u_refit (
    .clk          (clk_refit),
    .rst_n        (core_rst_n),
    .start        (refit_start),
    .bank         (refit_bank),
    .table_buffer (refit_table),
    .modulation   (refit_mod),
    .ptrs_spacing (refit_spacing),
    .ptrs_offset  (refit_offset),
    .dec_req      (refit_dec_req),
    .dec_addr     (refit_dec_address),
    .dec_rdata    (dec_read_data),
    .grid_req     (refit_grid_req),
    .grid_bank    (refit_grid_bank),
    .grid_addr    (refit_grid_address),
    .grid_rdata   (grid_read_data),
    .table_req    (refit_table_req),
    .table_addr   (refit_table_address),
    .table_rdata  (table_read_data),
    .pilot_bank   (pilot_bank),
    .pilot_index  (pilot_index),
    .pilot_value  (pilot_value),
    .done         (),
    .a00          (refit_a00),
    .a11          (refit_a11),
    .a22          (refit_a22),
    .a01          (refit_a01),
    .a02          (refit_a02),
    .a12          (refit_a12),
    .b0           (refit_b0),
    .b1           (refit_b1),
    .b2           (refit_b2)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Group stager, lanes and output reorder
  // ==========================================================================

  logic                  stage_grid_req;
  logic                  stage_grid_bank;
  logic [7:0]            stage_grid_address;
  logic                  stage_table_req;
  logic [7:0]            stage_table_address;
  logic [LANES-1:0]      job_start;
  logic [LANES-1:0]      job_pass_two;
  logic [2*LANES-1:0]    job_mod;
  logic [10*LANES-1:0]   job_tag;
  logic [24*LANES-1:0]   feed_y;
  logic [36*LANES-1:0]   feed_m;
  logic [31:0]           feed_g;
  logic [31:0]           feed_l;
  logic [48*LANES-1:0]   feed_weight;
  logic [LANES-1:0]      result_valid;
  logic [LANES-1:0]      result_first;
  logic [28*LANES-1:0]   result;
  logic [LANES-1:0]      result_pass_two;
  logic [10*LANES-1:0]   result_tag;
  logic                  decision_req;
  logic [7:0]            decision_address;
  logic [127:0]          decision_data;
  logic                  reorder_tvalid;

  pnc_group_stage #(
    .LANES (LANES)
  ) u_group_stage (
    .clk               (clk_group),
    .rst_n             (core_rst_n),
    .pass_start        (pass_start),
    .pass_two          (pass_number),
    .bank              (pass_bank),
    .factor_buffer     (pass_factor_buffer),
    .table_buffer      (pass_table),
    .mod               (pass_mod),
    .grid_req          (stage_grid_req),
    .grid_bank         (stage_grid_bank),
    .grid_addr         (stage_grid_address),
    .grid_rdata        (grid_read_data),
    .table_req         (stage_table_req),
    .table_addr        (stage_table_address),
    .table_rdata       (table_read_data),
    .factor_m          ({factor_buffer1_m, factor_buffer0_m}),
    .factor_g          ({factor_buffer1_g, factor_buffer0_g}),
    .factor_l          ({factor_buffer1_l, factor_buffer0_l}),
    .lane_job_start    (job_start),
    .lane_job_pass_two (job_pass_two),
    .lane_job_mod      (job_mod),
    .lane_job_tag      (job_tag),
    .lane_feed_y       (feed_y),
    .lane_feed_m       (feed_m),
    .lane_feed_g       (feed_g),
    .lane_feed_l       (feed_l),
    .lane_feed_weight  (feed_weight)
  );

  pnc_lane u_lane0 (
    .clk             (clk_group),
    .rst_n           (core_rst_n),
    .job_start       (job_start[0]),
    .job_pass_two    (job_pass_two[0]),
    .job_mod         (job_mod[1:0]),
    .job_tag         (job_tag[9:0]),
    .feed_y          (feed_y[23:0]),
    .feed_m          (feed_m[35:0]),
    .feed_g          (feed_g),
    .feed_l          (feed_l),
    .feed_weight     (feed_weight[47:0]),
    .result_valid    (result_valid[0]),
    .result_first    (result_first[0]),
    .result          (result[27:0]),
    .result_pass_two (result_pass_two[0]),
    .result_tag      (result_tag[9:0])
  );

  if (LANES == 2) begin : g_lane1
    pnc_lane u_lane1 (
      .clk             (clk_group),
      .rst_n           (core_rst_n),
      .job_start       (job_start[1]),
      .job_pass_two    (job_pass_two[1]),
      .job_mod         (job_mod[3:2]),
      .job_tag         (job_tag[19:10]),
      .feed_y          (feed_y[47:24]),
      .feed_m          (feed_m[71:36]),
      .feed_g          (feed_g),
      .feed_l          (feed_l),
      .feed_weight     (feed_weight[95:48]),
      .result_valid    (result_valid[1]),
      .result_first    (result_first[1]),
      .result          (result[55:28]),
      .result_pass_two (result_pass_two[1]),
      .result_tag      (result_tag[19:10])
    );
  end

  pnc_out_reorder #(
    .LANES (LANES)
  ) u_out_reorder (
    .clk                  (clk_group),
    .rst_n                (core_rst_n),
    .lane_result_valid    (result_valid),
    .lane_result_first    (result_first),
    .lane_result          (result),
    .lane_result_pass_two (result_pass_two),
    .lane_result_tag      (result_tag),
    .decision_req         (decision_req),
    .decision_addr        (decision_address),
    .decision_wdata       (decision_data),
    .m_sym_tvalid         (reorder_tvalid),
    .m_sym_tdata          (m_sym_tdata),
    .m_sym_tlast          (symbol_last)
  );

  // No beat is taken or sent while rst_n is low. The port itself gates the
  // handshakes, because the synchronizer's output tree is too slow for the
  // 400 ps output budget. The units' own flops are held by core_rst_n.
  assign symbol_valid  = reorder_tvalid;
  assign m_sym_tvalid  = reorder_tvalid & rst_n;
  assign s_grid_tready = grid_ready & rst_n;
  assign s_chan_tready = table_ready & rst_n;
  assign m_sym_tlast  = symbol_last;

  // ==========================================================================
  // Grid banks
  // ==========================================================================

  // The writer fills one bank while the stager and the refit read the other,
  // in separate cycles of each group period
  logic [1:0]   bank_req;
  logic [1:0]   bank_write;
  logic [7:0]   bank_address [2];
  logic [383:0] bank_read_data [2];
  logic         grid_read_bank;
  logic [2:0]   grid_read_pipe;

  assign grid_read_bank = stage_grid_req ? stage_grid_bank : refit_grid_bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank_port
    logic writer_here;
    logic stage_here;
    logic refit_here;

    assign writer_here = writer_grid_write & (writer_grid_bank == b);
    assign stage_here  = stage_grid_req & (stage_grid_bank == b);
    assign refit_here  = refit_grid_req & (refit_grid_bank == b);

    assign bank_req[b]   = writer_here | stage_here | refit_here;
    assign bank_write[b] = writer_here;

    always_comb begin
      if (writer_here) begin
        bank_address[b] = writer_grid_address;
      end else if (stage_here) begin
        bank_address[b] = stage_grid_address;
      end else begin
        bank_address[b] = refit_grid_address;
      end
    end

    always_ff @(posedge clk) begin
      if (core_rst_n) begin
        assert (32'(writer_here) + 32'(stage_here) + 32'(refit_here) <= 1);
      end
    end
  end

  // Read data follow the bank of the request three cycles earlier
  always_ff @(posedge clk) begin
    grid_read_pipe <= {grid_read_pipe[1:0], grid_read_bank};
  end

  assign grid_read_data = grid_read_pipe[2] ? bank_read_data[1] : bank_read_data[0];

  pnc_sram u_sram_grid_a0 (
    .clk       (clk),
    .test_mode (test_mode),
    .req       (bank_req[0]),
    .write     (bank_write[0]),
    .addr      (bank_address[0]),
    .wdata     (writer_grid_data[127:0]),
    .rdata     (bank_read_data[0][127:0])
  );

  pnc_sram u_sram_grid_a1 (
    .clk       (clk),
    .test_mode (test_mode),
    .req       (bank_req[0]),
    .write     (bank_write[0]),
    .addr      (bank_address[0]),
    .wdata     (writer_grid_data[255:128]),
    .rdata     (bank_read_data[0][255:128])
  );

  pnc_sram u_sram_grid_a2 (
    .clk       (clk),
    .test_mode (test_mode),
    .req       (bank_req[0]),
    .write     (bank_write[0]),
    .addr      (bank_address[0]),
    .wdata     (writer_grid_data[383:256]),
    .rdata     (bank_read_data[0][383:256])
  );

  pnc_sram u_sram_grid_b0 (
    .clk       (clk),
    .test_mode (test_mode),
    .req       (bank_req[1]),
    .write     (bank_write[1]),
    .addr      (bank_address[1]),
    .wdata     (writer_grid_data[127:0]),
    .rdata     (bank_read_data[1][127:0])
  );

  pnc_sram u_sram_grid_b1 (
    .clk       (clk),
    .test_mode (test_mode),
    .req       (bank_req[1]),
    .write     (bank_write[1]),
    .addr      (bank_address[1]),
    .wdata     (writer_grid_data[255:128]),
    .rdata     (bank_read_data[1][255:128])
  );

  pnc_sram u_sram_grid_b2 (
    .clk       (clk),
    .test_mode (test_mode),
    .req       (bank_req[1]),
    .write     (bank_write[1]),
    .addr      (bank_address[1]),
    .wdata     (writer_grid_data[383:256]),
    .rdata     (bank_read_data[1][383:256])
  );

  // ==========================================================================
  // Decision macro
  // ==========================================================================

  pnc_sram u_sram_dec (
    .clk       (clk),
    .test_mode (test_mode),
    .req       (decision_req | refit_dec_req),
    .write     (decision_req),
    .addr      (decision_req ? decision_address : refit_dec_address),
    .wdata     (decision_data),
    .rdata     (dec_read_data)
  );

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(decision_req && refit_dec_req));
    end
  end

  // ==========================================================================
  // Table macro
  // ==========================================================================

  // Fixed slots of the stager and refit first, then fit reads, then writes
  logic       table_slot;
  logic [7:0] table_address;

  assign table_slot        = stage_table_req | refit_table_req;
  assign fit_read_grant    = fit_read & ~table_slot;
  assign table_write_grant = table_write & ~table_slot & ~fit_read;

  always_comb begin
    if (stage_table_req) begin
      table_address = stage_table_address;
    end else if (refit_table_req) begin
      table_address = refit_table_address;
    end else if (fit_read) begin
      table_address = fit_read_address;
    end else begin
      table_address = table_write_address;
    end
  end

  pnc_sram u_sram_table (
    .clk       (clk),
    .test_mode (test_mode),
    .req       (table_slot | fit_read_grant | table_write_grant),
    .write     (table_write_grant),
    .addr      (table_address),
    .wdata     (table_write_data),
    .rdata     (table_read_data)
  );

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(stage_table_req && refit_table_req));
    end
  end

endmodule
