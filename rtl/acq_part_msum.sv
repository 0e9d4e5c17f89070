// ============================================================================
// acq_part_msum.sv  Moving sums of products and energies
// ============================================================================

module acq_part_msum #(
  parameter int METRIC_POS = 2
) (
  input  logic                        clk_dsp,
  input  logic                        enable,
  input  logic                        valid_in,
  input  logic [METRIC_POS-1:0][12:0] part_re,
  input  logic [METRIC_POS-1:0][11:0] part_im,
  input  logic [METRIC_POS-1:0][11:0] part_r,
  output logic                        valid_out,
  output logic [METRIC_POS-1:0][14:0] sum_re,
  output logic [METRIC_POS-1:0][13:0] sum_im,
  output logic [METRIC_POS-1:0][13:0] sum_r
);

  localparam int PART_BITS = 13 + 12 + 12;
  localparam int LAST      = METRIC_POS - 1;

  // ==========================================================================
  // Lane sums of the word four valid words back
  // ==========================================================================

  logic [METRIC_POS*PART_BITS-1:0] part_new;
  logic [METRIC_POS*PART_BITS-1:0] part_old;

  assign part_new = {part_re, part_im, part_r};

  acq_part_delay #(
    .WIDTH (METRIC_POS * PART_BITS),
    .DEPTH (4)
  ) u_history (
    .clk_dsp (clk_dsp),
    .clear   (!enable),
    .shift   (valid_in),
    .din     (part_new),
    .dout    (part_old)
  );

  logic [METRIC_POS-1:0][12:0] old_re;
  logic [METRIC_POS-1:0][11:0] old_im;
  logic [METRIC_POS-1:0][11:0] old_r;

  assign {old_re, old_im, old_r} = part_old;

  // ==========================================================================
  // Accumulator and lane positions
  // ==========================================================================

  // The last lane is the accumulator. Every lane adds its own lane sum to the
  // previous word's total, so the loop is one three-input adder wide.
  logic [14:0] next_re [METRIC_POS];
  logic [13:0] next_im [METRIC_POS];
  logic [13:0] next_r  [METRIC_POS];

  always_comb begin
    for (int i = 0; i < METRIC_POS; i++) begin
      next_re[i] = sum_re[LAST] + 15'($signed(part_re[i])) - 15'($signed(old_re[i]));
      next_im[i] = sum_im[LAST] + 14'($signed(part_im[i])) - 14'($signed(old_im[i]));
      next_r[i]  = sum_r[LAST] + 14'(part_r[i]) - 14'(old_r[i]);
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (!enable) begin
      sum_re[LAST] <= '0;
      sum_im[LAST] <= '0;
      sum_r[LAST]  <= '0;
    end else if (valid_in) begin
      sum_re[LAST] <= next_re[LAST];
      sum_im[LAST] <= next_im[LAST];
      sum_r[LAST]  <= next_r[LAST];
    end
  end

  always_ff @(posedge clk_dsp) begin
    for (int i = 0; i < LAST; i++) begin
      sum_re[i] <= next_re[i];
      sum_im[i] <= next_im[i];
      sum_r[i]  <= next_r[i];
    end
  end

  always_ff @(posedge clk_dsp) begin
    valid_out <= enable & valid_in;
  end

endmodule
