// ============================================================================
// acq_part_delay.sv  Word delay line advanced by valid words
// ============================================================================

module acq_part_delay #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 4
) (
  input  logic             clk_dsp,
  input  logic             clear,
  input  logic             shift,
  input  logic [WIDTH-1:0] din,
  output logic [WIDTH-1:0] dout
);

  logic [WIDTH-1:0] line [DEPTH];

  // The line is zeroed while detection is off, so the first words after an
  // enable see an empty history and the moving sums start exact.
  always_ff @(posedge clk_dsp) begin
    if (clear) begin
      for (int k = 0; k < DEPTH; k++)
        line[k] <= '0;
    end else if (shift) begin
      line[0] <= din;
      for (int k = 1; k < DEPTH; k++)
        line[k] <= line[k-1];
    end
  end

  assign dout = line[DEPTH-1];

endmodule
