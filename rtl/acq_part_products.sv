// ============================================================================
// acq_part_products.sv  Delayed-conjugate products and lane sums
// ============================================================================

module acq_part_products #(
  parameter int METRIC_POS = 2
) (
  input  logic                        clk_dsp,
  input  logic                        enable,
  input  logic                        valid_in,
  input  logic [127:0]                current,
  input  logic [127:0]                previous,
  output logic                        valid_out,
  output logic [METRIC_POS-1:0][12:0] part_re,
  output logic [METRIC_POS-1:0][11:0] part_im,
  output logic [METRIC_POS-1:0][11:0] part_r
);

  localparam int STEP = 8 / METRIC_POS;

  // ==========================================================================
  // Per-symbol terms over X and Y
  // ==========================================================================

  // Nibble k of a symbol is X Q, X I, Y Q, Y I for k = 0 to 3. Each signed
  // 4-bit product is summed as partial-product bits. Rows of negative weight
  // are complemented (Baugh-Wooley), and their offsets are added once as the
  // constant that starts each sum.

  // Sum over k of a[k] * b[k]
  function automatic logic [9:0] symbol_re(input logic [15:0] a, input logic [15:0] b);
    logic [9:0] acc;
    acc = 10'(-448);
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 3; j++)
          acc = acc + (10'(a[4*k+i] & b[4*k+j]) << (i + j));
        acc = acc + (10'(!(a[4*k+3] & b[4*k+i])) << (i + 3));
        acc = acc + (10'(!(a[4*k+i] & b[4*k+3])) << (i + 3));
      end
      acc = acc + (10'(a[4*k+3] & b[4*k+3]) << 6);
    end
    symbol_re = acc;
  endfunction

  // Sum over both polarizations of a_I * b_Q - a_Q * b_I
  function automatic logic [8:0] symbol_im(input logic [15:0] a, input logic [15:0] b);
    logic [8:0] acc;
    acc = 9'(-2 * 112 - 2 * 113);
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 3; j++) begin
          acc = acc + (9'(a[8*p+4+i] & b[8*p+j]) << (i + j));
          acc = acc + (9'(!(a[8*p+i] & b[8*p+4+j])) << (i + j));
        end
        acc = acc + (9'(!(a[8*p+7] & b[8*p+i])) << (i + 3));
        acc = acc + (9'(!(a[8*p+4+i] & b[8*p+3])) << (i + 3));
        acc = acc + (9'(a[8*p+3] & b[8*p+4+i]) << (i + 3));
        acc = acc + (9'(a[8*p+i] & b[8*p+7]) << (i + 3));
      end
      acc = acc + (9'(a[8*p+7] & b[8*p+3]) << 6);
      acc = acc + (9'(!(a[8*p+3] & b[8*p+7])) << 6);
    end
    symbol_im = acc;
  endfunction

  // Sum over k of b[k]^2, with each square from its upper partial products
  function automatic logic [8:0] symbol_r(input logic [15:0] b);
    logic [8:0] acc;
    acc = 9'(-4 * 112);
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 4; i++)
        acc = acc + (9'(b[4*k+i]) << (2 * i));
      for (int i = 0; i < 3; i++) begin
        for (int j = i + 1; j < 3; j++)
          acc = acc + (9'(b[4*k+i] & b[4*k+j]) << (i + j + 1));
        acc = acc + (9'(!(b[4*k+i] & b[4*k+3])) << (i + 4));
      end
    end
    symbol_r = acc;
  endfunction

  logic signed [9:0] sym_re [8];
  logic signed [8:0] sym_im [8];
  logic        [8:0] sym_r  [8];
  logic              sym_valid;

  always_ff @(posedge clk_dsp) begin
    for (int s = 0; s < 8; s++) begin
      sym_re[s] <= symbol_re(previous[16*s +: 16], current[16*s +: 16]);
      sym_im[s] <= symbol_im(previous[16*s +: 16], current[16*s +: 16]);
      sym_r[s]  <= symbol_r(current[16*s +: 16]);
    end
  end

  always_ff @(posedge clk_dsp) begin
    sym_valid <= enable & valid_in;
  end

  // ==========================================================================
  // Lane sums, each from symbol 0 up to the end of its lane
  // ==========================================================================

  logic [12:0] group_re [METRIC_POS];
  logic [11:0] group_im [METRIC_POS];
  logic [11:0] group_r  [METRIC_POS];

  always_comb begin
    for (int i = 0; i < METRIC_POS; i++) begin
      group_re[i] = '0;
      group_im[i] = '0;
      group_r[i]  = '0;
      for (int s = 0; s < STEP; s++) begin
        group_re[i] = group_re[i] + 13'(sym_re[i*STEP+s]);
        group_im[i] = group_im[i] + 12'(sym_im[i*STEP+s]);
        group_r[i]  = group_r[i] + 12'(sym_r[i*STEP+s]);
      end
    end
  end

  logic [12:0] lane_re [METRIC_POS];
  logic [11:0] lane_im [METRIC_POS];
  logic [11:0] lane_r  [METRIC_POS];

  always_comb begin
    for (int i = 0; i < METRIC_POS; i++) begin
      lane_re[i] = '0;
      lane_im[i] = '0;
      lane_r[i]  = '0;
      for (int g = 0; g < METRIC_POS; g++) begin
        if (g <= i) begin
          lane_re[i] = lane_re[i] + group_re[g];
          lane_im[i] = lane_im[i] + group_im[g];
          lane_r[i]  = lane_r[i] + group_r[g];
        end
      end
    end
  end

  always_ff @(posedge clk_dsp) begin
    for (int i = 0; i < METRIC_POS; i++) begin
      part_re[i] <= lane_re[i];
      part_im[i] <= lane_im[i];
      part_r[i]  <= lane_r[i];
    end
  end

  always_ff @(posedge clk_dsp) begin
    valid_out <= enable & sym_valid;
  end

endmodule
