// ============================================================================
// acq_clock.sv  Clock divider, test muxes and clk_div2 phase
// ============================================================================

module acq_clock (
  input  logic clk_dsp,
  input  logic pclk,
  input  logic scan_mode,
  input  logic phase_set,
  output logic clk_div2,
  output logic pclk_int,
  output logic res_phase,
  output logic res_phase_int
);

  // --------------------------------------------------------------------------
  // Divide by two
  // --------------------------------------------------------------------------
  // div2_q opens the gate for every second clk_dsp pulse. It is never held in
  // reset. phase_set only clears it, which can lengthen one clk_div2 period to
  // three clk_dsp cycles but never shortens one.
  logic div2_q;
  logic div2_gclk;

  always_ff @(posedge clk_dsp) begin
    if (phase_set) begin
      div2_q <= 1'b0;
    end else begin
      div2_q <= ~div2_q;
    end
  end

  // clk_div2 is gated from clk_dsp rather than taken from the register output,
  // so its edges coincide with clk_dsp edges in zero-delay simulation as well,
  // and no clk_div2 register sees a value that clk_dsp launched at that edge.
  acq_clk_gate u_div2_gate (
    .clk         (clk_dsp),
    .enable      (div2_q),
    .test_enable (scan_mode),
    .gclk        (div2_gclk)
  );

  // --------------------------------------------------------------------------
  // Test muxes
  // --------------------------------------------------------------------------
  acq_clk_mux u_div2_mux (
    .clk0   (div2_gclk),
    .clk1   (clk_dsp),
    .select (scan_mode),
    .clk    (clk_div2)
  );

  acq_clk_mux u_pclk_mux (
    .clk0   (pclk),
    .clk1   (clk_dsp),
    .select (scan_mode),
    .clk    (pclk_int)
  );

  // --------------------------------------------------------------------------
  // Phase of clk_div2
  // --------------------------------------------------------------------------
  // res_phase_q is placed at its pin. The core gets its own register, stored
  // inverted because synthesis merges registers with the same input.
  logic res_phase_q;
  logic res_phase_late_q;

  always_ff @(posedge clk_dsp) begin
    res_phase_q      <= div2_q;
    res_phase_late_q <= ~div2_q;
  end

  assign res_phase     = res_phase_q;
  assign res_phase_int = ~res_phase_late_q;

endmodule
