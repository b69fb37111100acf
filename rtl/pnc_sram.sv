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
    ce_q    <= req;
    we_q    <= write;
    addr_q  <= addr;
    wdata_q <= wdata;
    read_q  <= req & ~write;
  end

  // The input registers are scan flops and hold pattern bits in test mode,
  // so test_mode gates the enables at the macro pins and not ahead of them.
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce_q & ~test_mode),
    .we_in   (we_q & ~test_mode),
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
