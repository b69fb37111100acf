// ============================================================================
// pnc_handshake_receive.sv
// Receiving side of a four-phase level handshake
// ============================================================================

module pnc_handshake_receive (
  input  logic clk,
  input  logic rst_n,
  input  logic request_async,
  output logic acknowledge,
  output logic load
);

  logic request;

  pnc_sync #(
    .WIDTH (1)
  ) u_sync_request (
    .clk      (clk),
    .async_in (request_async),
    .sync_out (request)
  );

  assign load = rst_n & request & ~acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (load) begin
      acknowledge <= 1'b1;
    end else if (!request) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
