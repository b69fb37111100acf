// ============================================================================
// pnc_regs.sv
// APB4 register bank and its clock crossings
// ============================================================================

module pnc_regs (
  // APB
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Core configuration
  input  logic        clk,
  input  logic        core_rst_n,
  output logic [1:0]  config_mod,
  output logic        config_spacing,
  output logic [3:0]  config_offset,
  output logic        config_loaded,

  // Core status
  input  logic        status_table_valid,
  input  logic        status_busy,
  input  logic        status_last_fallback,
  input  logic [7:0]  status_grid_errors,
  input  logic [7:0]  status_table_errors,
  input  logic [7:0]  status_dropped,
  input  logic [7:0]  status_fallbacks,
  input  logic [15:0] status_symbols,
  input  logic [31:0] status_tap_j0,
  input  logic [31:0] status_tap_jp,
  input  logic [31:0] status_tap_jm
);

  localparam logic [11:0] ADDRESS_ID      = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG  = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS  = 12'h008;
  localparam logic [11:0] ADDRESS_ERRORS  = 12'h00C;
  localparam logic [11:0] ADDRESS_SYMBOLS = 12'h010;
  localparam logic [11:0] ADDRESS_TAP_J0  = 12'h014;
  localparam logic [11:0] ADDRESS_TAP_JP  = 12'h018;
  localparam logic [11:0] ADDRESS_TAP_JM  = 12'h01C;

  localparam logic [31:0] IDENTIFIER      = 32'h504E_4301;
  localparam int          CONFIG_WIDTH    = 7;
  localparam int          STATUS_WIDTH    = 148;

  // --------------------------------------------------------------------------
  // APB side
  // --------------------------------------------------------------------------

  logic [1:0]              apb_mod;
  logic                    apb_spacing;
  logic [3:0]              apb_offset;
  logic                    config_pending;
  logic                    config_request;
  logic [CONFIG_WIDTH-1:0] config_hold;
  logic                    config_started;
  logic                    config_acknowledge;
  logic                    config_need;
  logic                    config_need_apb;

  logic                    status_request;
  logic [STATUS_WIDTH-1:0] status_hold;
  logic                    status_acknowledge;
  logic                    status_load;
  logic [STATUS_WIDTH-1:0] status_copy;
  logic                    status_valid;
  logic                    core_ready_apb;

  logic                    setup_phase;
  logic                    access_phase;
  logic                    address_mapped;
  logic                    address_core;
  logic                    write_refused;
  logic                    transfer_error;
  logic [31:0]             read_value;
  logic                    config_write;

  assign pready       = 1'b1;
  assign setup_phase  = psel & ~penable;
  assign access_phase = psel & penable;

  // Address decode
  always_comb begin
    address_mapped = 1'b0;
    address_core   = 1'b0;
    read_value     = 32'd0;
    case (paddr)
      ADDRESS_ID: begin
        address_mapped = 1'b1;
        read_value     = IDENTIFIER;
      end
      ADDRESS_CONFIG: begin
        address_mapped = 1'b1;
        read_value     = {20'd0, apb_offset, 3'd0, apb_spacing, 2'd0, apb_mod};
      end
      ADDRESS_STATUS: begin
        address_mapped = 1'b1;
        address_core   = 1'b1;
        read_value     = {28'd0, status_copy[147:144]};
      end
      ADDRESS_ERRORS: begin
        address_mapped = 1'b1;
        address_core   = 1'b1;
        read_value     = status_copy[143:112];
      end
      ADDRESS_SYMBOLS: begin
        address_mapped = 1'b1;
        address_core   = 1'b1;
        read_value     = {16'd0, status_copy[111:96]};
      end
      ADDRESS_TAP_J0: begin
        address_mapped = 1'b1;
        address_core   = 1'b1;
        read_value     = status_copy[95:64];
      end
      ADDRESS_TAP_JP: begin
        address_mapped = 1'b1;
        address_core   = 1'b1;
        read_value     = status_copy[63:32];
      end
      ADDRESS_TAP_JM: begin
        address_mapped = 1'b1;
        address_core   = 1'b1;
        read_value     = status_copy[31:0];
      end
      default: begin
        address_mapped = 1'b0;
      end
    endcase
  end

  // Refused transfers
  always_comb begin
    write_refused = 1'b0;
    if (pwrite) begin
      if (paddr != ADDRESS_CONFIG) begin
        write_refused = 1'b1;
      end else if (pstrb[1] && pwdata[11:8] > 4'd11) begin
        write_refused = 1'b1;
      end
    end
  end

  assign transfer_error = ~address_mapped | write_refused | (~pwrite & address_core & ~status_valid);

  logic [31:0] response_data;
  logic        response_error;

  // Response registered in the setup phase, valid in the access phase
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      response_data  <= 32'd0;
      response_error <= 1'b1;
    end else if (setup_phase) begin
      response_error <= transfer_error;
      if (transfer_error || pwrite) begin
        response_data <= 32'd0;
      end else begin
        response_data <= read_value;
      end
    end
  end

  // Refuse every access that ends in reset or whose setup fell in reset,
  // so that a write near presetn is reported instead of silently lost
  assign pslverr = response_error | ~apb_rst_n;
  assign prdata  = apb_rst_n ? response_data : 32'd0;

  assign config_write = access_phase & pwrite & ~response_error & (paddr == ADDRESS_CONFIG);

  // CONFIG register
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_mod     <= 2'd0;
      apb_spacing <= 1'b0;
      apb_offset  <= 4'd0;
    end else if (config_write) begin
      if (pstrb[0]) begin
        apb_mod     <= pwdata[1:0];
        apb_spacing <= pwdata[4];
      end
      if (pstrb[1]) begin
        apb_offset <= pwdata[11:8];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Configuration crossing, pclk to clk
  // --------------------------------------------------------------------------

  pnc_sync #(
    .WIDTH (1)
  ) u_sync_config_need (
    .clk      (pclk),
    .async_in (config_need),
    .sync_out (config_need_apb)
  );

  // A write during a transfer leaves the flag set, so the new value follows
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      config_pending <= 1'b0;
    end else if (config_write || config_need_apb) begin
      config_pending <= 1'b1;
    end else if (config_started) begin
      config_pending <= 1'b0;
    end
  end

  pnc_handshake_send #(
    .WIDTH (CONFIG_WIDTH)
  ) u_config_send (
    .clk               (pclk),
    .rst_n             (apb_rst_n),
    .start             (config_pending),
    .data_in           ({apb_offset, apb_spacing, apb_mod}),
    .acknowledge_async (config_acknowledge),
    .request           (config_request),
    .data_hold         (config_hold),
    .started           (config_started)
  );

  logic config_load;

  pnc_handshake_receive u_config_receive (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .request_async (config_request),
    .acknowledge   (config_acknowledge),
    .load          (config_load)
  );

  // Core shadow, reloaded after every core reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      config_mod     <= 2'd0;
      config_spacing <= 1'b0;
      config_offset  <= 4'd0;
      config_need    <= 1'b1;
    end else if (config_load) begin
      config_mod     <= config_hold[1:0];
      config_spacing <= config_hold[2];
      config_offset  <= config_hold[6:3];
      config_need    <= 1'b0;
    end
  end

  assign config_loaded = ~config_need;

  // --------------------------------------------------------------------------
  // Status crossing, clk to pclk
  // --------------------------------------------------------------------------

  logic [STATUS_WIDTH-1:0] status_bundle;

  assign status_bundle = {status_last_fallback,
                          config_loaded,
                          status_busy,
                          status_table_valid,
                          status_fallbacks,
                          status_dropped,
                          status_table_errors,
                          status_grid_errors,
                          status_symbols,
                          status_tap_j0,
                          status_tap_jp,
                          status_tap_jm};

  // Looping transfer, a new snapshot as soon as the last is acknowledged
  /* verilator lint_off PINCONNECTEMPTY */
  pnc_handshake_send #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_send (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .start             (1'b1),
    .data_in           (status_bundle),
    .acknowledge_async (status_acknowledge),
    .request           (status_request),
    .data_hold         (status_hold),
    .started           ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  pnc_handshake_receive u_status_receive (
    .clk           (pclk),
    .rst_n         (apb_rst_n),
    .request_async (status_request),
    .acknowledge   (status_acknowledge),
    .load          (status_load)
  );

  always_ff @(posedge pclk) begin
    if (status_load) begin
      status_copy <= status_hold;
    end
  end

  pnc_sync #(
    .WIDTH (1)
  ) u_sync_core_ready (
    .clk      (pclk),
    .async_in (core_rst_n),
    .sync_out (core_ready_apb)
  );

  // Core registers read back only once a snapshot taken after the last core
  // reset has arrived. An APB reset alone keeps the copy and this flag.
  always_ff @(posedge pclk) begin
    if (!core_ready_apb) begin
      status_valid <= 1'b0;
    end else if (status_load) begin
      status_valid <= 1'b1;
    end
  end

endmodule
