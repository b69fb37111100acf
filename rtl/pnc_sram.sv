// ============================================================================
// pnc_sram.sv
// Registered wrapper of one 256x128 SRAM macro
// ============================================================================

module pnc_sram (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         req,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;
  logic         read_q;
  logic         read_qq;
  logic [127:0] macro_rdata;

  // Input registers
  always_ff @(posedge clk) begin
    ce_q    <= req & ~test_mode;
    we_q    <= write;
    addr_q  <= addr;
    wdata_q <= wdata;
    read_q  <= req & ~write & ~test_mode;
  end

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_rdata)
  );

  // Output register, loaded the cycle after the macro's read edge
  always_ff @(posedge clk) begin
    read_qq <= read_q;
    if (read_qq) begin
      rdata <= macro_rdata;
    end
  end

endmodule
