// ============================================================================
// reset_sync_unreset.sv
// Faulty reset synchronizer that ignores its reset
// ============================================================================

module pnc_reset_sync (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic async_rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic sync_rst_n
);

  logic rst_stage1_n;
  logic rst_stage2_n;

  always_ff @(posedge clk) begin
    rst_stage1_n <= 1'b1;
    rst_stage2_n <= rst_stage1_n;
  end

  assign sync_rst_n = rst_stage2_n;

endmodule
