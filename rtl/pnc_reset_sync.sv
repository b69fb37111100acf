// ============================================================================
// pnc_reset_sync.sv
// Reset synchronizer, asynchronous assert
// ============================================================================

module pnc_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic rst_stage1_n;
  logic rst_stage2_n;

  // The only flip-flops outside the scan chains
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      rst_stage1_n <= 1'b0;
      rst_stage2_n <= 1'b0;
    end else begin
      rst_stage1_n <= 1'b1;
      rst_stage2_n <= rst_stage1_n;
    end
  end

  assign sync_rst_n = rst_stage2_n;

endmodule
