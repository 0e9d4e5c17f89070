// ============================================================================
// acq_fine_model.sv  Reference model of the fine search and result
// ============================================================================

package acq_fine_model;

  // --------------------------------------------------------------------------
  // Search range
  // --------------------------------------------------------------------------
  localparam int OFFSET_LOW   = -8;
  localparam int OFFSET_COUNT = 16;
  localparam int LENGTH       = 64;
  localparam int SPAN         = OFFSET_COUNT + LENGTH - 1;

  // Received symbols c-8 to c+70, {I, Q} per polarization
  typedef logic [15:0] span_t [2][SPAN];

  // REF register image: [31:24] Y I, [23:16] Y Q, [15:8] X I, [7:0] X Q
  typedef logic [31:0] refs_t [32];

  typedef struct packed {
    logic [127:0]      matrix;
    logic signed [3:0] fine;
    logic              conj;
    logic              swap;
  } fine_t;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  function automatic int sym_i(input logic [15:0] symbol);
    return int'($signed(symbol[15:8]));
  endfunction

  function automatic int sym_q(input logic [15:0] symbol);
    return int'($signed(symbol[7:0]));
  endfunction

  function automatic logic [15:0] ref_symbol(input logic [31:0] word, input int pol);
    return (pol == 0) ? word[15:0] : word[31:16];
  endfunction

  // Arithmetic shift right by 6, then saturation to 16 bits signed
  function automatic logic [15:0] scale(input longint sum);
    longint shifted;
    shifted = sum >>> 6;
    if (shifted > 32767)
      return 16'sh7fff;
    if (shifted < -32768)
      return 16'sh8000;
    return 16'(shifted);
  endfunction

  function automatic longint power(input logic [31:0] entry);
    longint re;
    longint im;
    re = longint'($signed(entry[31:16]));
    im = longint'($signed(entry[15:0]));
    return re * re + im * im;
  endfunction

  // --------------------------------------------------------------------------
  // Matrices at one offset
  // --------------------------------------------------------------------------
  // Entry order ij = XX, XY, YX, YY, each {I, Q} after scaling
  function automatic void correlate(input span_t rx, input refs_t refs, input int offset,
                                    output logic [127:0] h, output logic [127:0] g);
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        longint h_re = 0;
        longint h_im = 0;
        longint g_re = 0;
        longint g_im = 0;
        for (int k = 0; k < LENGTH; k++) begin
          logic [15:0] r;
          logic [15:0] a;
          longint r_re;
          longint r_im;
          longint a_re;
          longint a_im;
          r    = rx[i][offset - OFFSET_LOW + k];
          a    = ref_symbol(refs[k % 32], j);
          r_re = sym_i(r);
          r_im = sym_q(r);
          a_re = sym_i(a);
          a_im = sym_q(a);
          h_re += r_re * a_re + r_im * a_im;
          h_im += r_im * a_re - r_re * a_im;
          g_re += r_re * a_re - r_im * a_im;
          g_im += r_im * a_re + r_re * a_im;
        end
        h[32*(2*i+j) +: 32] = {scale(h_re), scale(h_im)};
        g[32*(2*i+j) +: 32] = {scale(g_re), scale(g_im)};
      end
    end
  endfunction

  function automatic longint matrix_power(input logic [127:0] m);
    longint total = 0;
    for (int e = 0; e < 4; e++)
      total += power(m[32*e +: 32]);
    return total;
  endfunction

  // --------------------------------------------------------------------------
  // Search
  // --------------------------------------------------------------------------
  function automatic fine_t search(input span_t rx, input refs_t refs);
    fine_t  result;
    longint best_energy;
    logic [127:0] best_h;
    logic [127:0] best_g;
    int     best_offset;
    logic [127:0] m;

    best_energy = -1;
    best_offset = OFFSET_LOW;
    best_h      = '0;
    best_g      = '0;
    for (int o = OFFSET_LOW; o < OFFSET_LOW + OFFSET_COUNT; o++) begin
      logic [127:0] h;
      logic [127:0] g;
      longint energy;
      correlate(rx, refs, o, h, g);
      energy = matrix_power(h) + matrix_power(g);
      if (energy > best_energy) begin
        best_energy = energy;
        best_offset = o;
        best_h      = h;
        best_g      = g;
      end
    end

    result.conj   = matrix_power(best_g) > matrix_power(best_h);
    m             = result.conj ? best_g : best_h;
    result.matrix = m;
    result.fine   = 4'(best_offset);
    result.swap   = (power(m[63:32]) + power(m[95:64])) > (power(m[31:0]) + power(m[127:96]));
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Result word
  // --------------------------------------------------------------------------
  function automatic logic [159:0] result_word(input fine_t fine, input int subcarrier,
                                               input int coarse, input int newest);
    logic [159:0] word;
    word          = '0;
    word[127:0]   = fine.matrix;
    word[131:128] = fine.fine;
    word[132]     = fine.conj;
    word[133]     = fine.swap;
    word[136:134] = 3'(subcarrier);
    word[153:137] = 17'(coarse);
    word[159:154] = 6'(newest);
    return word;
  endfunction

endpackage
