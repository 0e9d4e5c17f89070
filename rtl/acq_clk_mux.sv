// ============================================================================
// acq_clk_mux.sv  Clock multiplexer, one named cell
// ============================================================================

module acq_clk_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  logic select_n;

  assign select_n = ~select;

  // The kit has no multiplexer cell. One AND-OR cell carries both clocks, so
  // the constraints can name u_cell/Y as the clock root.
  AO22x2_ASAP7_75t_L u_cell (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk)
  );

endmodule
