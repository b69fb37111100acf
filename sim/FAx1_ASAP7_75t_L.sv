// ============================================================================
// FAx1_ASAP7_75t_L.sv
// Simulation model of the kit's full adder, for unit runs
// ============================================================================

module FAx1_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  input  logic CI,
  output logic CON,
  output logic SN
);

  assign CON = ~((A & B) | (A & CI) | (B & CI));
  assign SN  = ~(A ^ B ^ CI);

endmodule
