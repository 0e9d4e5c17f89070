// ============================================================================
// acq_part_metric.sv  Plateau metric against the threshold
// ============================================================================

module acq_part_metric #(
  parameter int METRIC_POS = 2
) (
  input  logic                        clk_dsp,
  input  logic                        enable,
  input  logic                        valid_in,
  input  logic [METRIC_POS-1:0][14:0] sum_re,
  input  logic [METRIC_POS-1:0][13:0] sum_im,
  input  logic [METRIC_POS-1:0][13:0] sum_r,
  input  logic [7:0]                  thresh,
  output logic                        valid_out,
  output logic [METRIC_POS-1:0]       above
);

  // Multiplications are written as sums of partial-product rows, so that
  // synthesis builds one carry-save tree and a single carry-propagate adder
  // per stage rather than an array multiplier.

  // Square of a 7-bit value from the upper half of its partial products
  function automatic logic [13:0] square7(input logic [6:0] x);
    logic [13:0] acc;
    acc = '0;
    for (int i = 0; i < 7; i++) begin
      acc = acc + (14'(x[i]) << (2 * i));
      for (int j = i + 1; j < 7; j++)
        acc = acc + (14'(x[i] & x[j]) << (i + j + 1));
    end
    square7 = acc;
  endfunction

  // Product of a 6-bit and a 7-bit value
  function automatic logic [12:0] product6x7(input logic [5:0] x, input logic [6:0] y);
    logic [12:0] acc;
    acc = '0;
    for (int i = 0; i < 6; i++)
      acc = acc + ((13'(y) & {13{x[i]}}) << i);
    product6x7 = acc;
  endfunction

  // Product of a 27-bit value and a 4-bit value
  function automatic logic [30:0] product27x4(input logic [26:0] x, input logic [3:0] y);
    logic [30:0] acc;
    acc = '0;
    for (int i = 0; i < 4; i++)
      acc = acc + ((31'(x) & {31{y[i]}}) << i);
    product27x4 = acc;
  endfunction

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================

  logic [3:0] stage_valid;

  always_ff @(posedge clk_dsp) begin
    stage_valid <= {stage_valid[2:0], valid_in} & {4{enable}};
  end

  assign valid_out = stage_valid[3];

  for (genvar i = 0; i < METRIC_POS; i++) begin : g_lane

    // ========================================================================
    // Stage 1: partial squares
    // ========================================================================

    // A negative value is squared as its complement y = -x - 1, and
    // x^2 = y^2 + 2y + 1 is completed in stage 2. Re(P) and R reach 8192 at
    // most, where bit 13 is the only bit set, so the square of bit 13 is
    // taken alone and the rest is a 13-bit square.
    logic        re_neg;
    logic        im_neg;
    logic [13:0] re_mag;
    logic [12:0] im_mag;

    assign re_neg = sum_re[i][14];
    assign im_neg = sum_im[i][13];
    assign re_mag = sum_re[i][13:0] ^ {14{re_neg}};
    assign im_mag = sum_im[i][12:0] ^ {13{im_neg}};

    logic [11:0] re_hh;
    logic [12:0] re_hl;
    logic [13:0] re_ll;
    logic        re_top;
    logic [14:0] re_fix;
    logic [11:0] im_hh;
    logic [12:0] im_hl;
    logic [13:0] im_ll;
    logic [13:0] im_fix;
    logic [11:0] r_hh;
    logic [12:0] r_hl;
    logic [13:0] r_ll;
    logic        r_top;

    always_ff @(posedge clk_dsp) begin
      re_hh  <= 12'(square7({1'b0, re_mag[12:7]}));
      re_hl  <= product6x7(re_mag[12:7], re_mag[6:0]);
      re_ll  <= square7(re_mag[6:0]);
      re_top <= re_mag[13];
      re_fix <= {re_mag, 1'b1} & {15{re_neg}};
      im_hh  <= 12'(square7({1'b0, im_mag[12:7]}));
      im_hl  <= product6x7(im_mag[12:7], im_mag[6:0]);
      im_ll  <= square7(im_mag[6:0]);
      im_fix <= {im_mag, 1'b1} & {14{im_neg}};
      r_hh   <= 12'(square7({1'b0, sum_r[i][12:7]}));
      r_hl   <= product6x7(sum_r[i][12:7], sum_r[i][6:0]);
      r_ll   <= square7(sum_r[i][6:0]);
      r_top  <= sum_r[i][13];
    end

    // ========================================================================
    // Stage 2: squares
    // ========================================================================

    logic [26:0] re_sq;
    logic [25:0] im_sq;
    logic [26:0] r_sq;

    always_ff @(posedge clk_dsp) begin
      re_sq <= (27'(re_hh) << 14) + (27'(re_hl) << 8) + 27'(re_ll) + (27'(re_top) << 26) + 27'(re_fix);
      im_sq <= (26'(im_hh) << 14) + (26'(im_hl) << 8) + 26'(im_ll) + 26'(im_fix);
      r_sq  <= (27'(r_hh) << 14) + (27'(r_hl) << 8) + 27'(r_ll) + (27'(r_top) << 26);
    end

    // ========================================================================
    // Stage 3: |P|^2 and the threshold product in two halves
    // ========================================================================

    logic [26:0] power;
    logic [30:0] bound_lo;
    logic [30:0] bound_hi;
    logic        r_zero;

    always_ff @(posedge clk_dsp) begin
      power    <= re_sq + 27'(im_sq);
      bound_lo <= product27x4(r_sq, thresh[3:0]);
      bound_hi <= product27x4(r_sq, thresh[7:4]);
      r_zero   <= r_sq == 27'd0;
    end

    // ========================================================================
    // Stage 4: 256 |P|^2 >= thresh R^2, with R above 0
    // ========================================================================

    // Only the sign of the difference is used.
    // verilator lint_off UNUSEDSIGNAL
    logic [36:0] margin;
    // verilator lint_on UNUSEDSIGNAL

    assign margin = {2'b00, power, 8'h00} - 37'(bound_lo) - (37'(bound_hi) << 4);

    // Where R is 0, P is 0 as well and the comparison reads 0 >= 0. Such a
    // position passes only threshold 0, which passes every position.
    always_ff @(posedge clk_dsp) begin
      above[i] <= !margin[36] && (!r_zero || thresh == 8'd0);
    end

  end

endmodule
