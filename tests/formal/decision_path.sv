// ============================================================================
// decision_path.sv
// Refit and decision SRAM as pnc_top connects them
// ============================================================================

module decision_path #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         start,
  input  logic         bank,
  input  logic         table_buffer,
  input  logic [1:0]   modulation,
  input  logic         ptrs_spacing,
  input  logic [3:0]   ptrs_offset,
  input  logic [383:0] grid_rdata,
  input  logic [127:0] table_rdata,
  input  logic [1:0]   pilot_value,

  input  logic         write_request,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,

  output logic         dec_req,
  output logic [7:0]   dec_addr,
  output logic         grid_req,
  output logic         grid_bank,
  output logic [7:0]   grid_addr,
  output logic         table_req,
  output logic [7:0]   table_addr,
  output logic         pilot_bank,
  output logic [7:0]   pilot_index,
  output logic         done,
  output logic [35:0]  a00,
  output logic [35:0]  a11,
  output logic [35:0]  a22,
  output logic [73:0]  a01,
  output logic [73:0]  a02,
  output logic [73:0]  a12,
  output logic [69:0]  b0,
  output logic [69:0]  b1,
  output logic [69:0]  b2
);

  logic         write;
  logic [127:0] dec_rdata;

  // The output reorder never writes in a cycle of a refit read, which pnc_top
  // asserts beside u_sram_dec, so such writes are dropped here.
  assign write = write_request & ~dec_req;

  pnc_refit #(.LANES (LANES)) u_refit (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .bank         (bank),
    .table_buffer (table_buffer),
    .modulation   (modulation),
    .ptrs_spacing (ptrs_spacing),
    .ptrs_offset  (ptrs_offset),
    .dec_req      (dec_req),
    .dec_addr     (dec_addr),
    .dec_rdata    (dec_rdata),
    .grid_req     (grid_req),
    .grid_bank    (grid_bank),
    .grid_addr    (grid_addr),
    .grid_rdata   (grid_rdata),
    .table_req    (table_req),
    .table_addr   (table_addr),
    .table_rdata  (table_rdata),
    .pilot_bank   (pilot_bank),
    .pilot_index  (pilot_index),
    .pilot_value  (pilot_value),
    .done         (done),
    .a00          (a00),
    .a11          (a11),
    .a22          (a22),
    .a01          (a01),
    .a02          (a02),
    .a12          (a12),
    .b0           (b0),
    .b1           (b1),
    .b2           (b2)
  );

  pnc_sram u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .req       (write | dec_req),
    .write     (write),
    .addr      (write ? write_address : dec_addr),
    .wdata     (write_data),
    .rdata     (dec_rdata)
  );

endmodule
