// ============================================================================
// pnc_handshake_send.sv
// Sending side of a four-phase level handshake
// ============================================================================

module pnc_handshake_send #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [WIDTH-1:0] data_in,
  input  logic             acknowledge_async,
  output logic             request,
  output logic [WIDTH-1:0] data_hold,
  output logic             started
);

  logic acknowledge;

  pnc_sync #(
    .WIDTH (1)
  ) u_sync_acknowledge (
    .clk      (clk),
    .async_in (acknowledge_async),
    .sync_out (acknowledge)
  );

  // A new transfer waits for the previous acknowledge to fall
  assign started = rst_n & start & ~request & ~acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (started) begin
      request <= 1'b1;
    end else if (acknowledge) begin
      request <= 1'b0;
    end
  end

  // Held data, read by the other domain only while it sees the request
  always_ff @(posedge clk) begin
    if (started) begin
      data_hold <= data_in;
    end
  end

endmodule
