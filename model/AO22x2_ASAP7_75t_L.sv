// ============================================================================
// AO22x2_ASAP7_75t_L.sv  Behavioural AND-OR cell for own simulations
// ============================================================================

module AO22x2_ASAP7_75t_L (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
