// ============================================================================
// acq_reset.sv  Reset synchronizers of the three domains
// ============================================================================

module acq_reset (
  input  logic clk_dsp,
  input  logic clk_div2,
  input  logic pclk_int,
  input  logic rst_dsp_n,
  input  logic presetn,
  output logic rst_dsp,
  output logic part_rst_n,
  output logic phase_set,
  output logic rst_div2,
  output logic rst_div2_dsp,
  output logic rst_pclk
);

  // --------------------------------------------------------------------------
  // clk_dsp
  // --------------------------------------------------------------------------
  // Synchronizer, distribution register, then rst_dsp_q. rst_dsp_q has the
  // depth of the partition's own rst_n register, so the top and every
  // partition leave reset at the same edge and count the same rx words.
  logic dsp_released;
  logic part_rst_n_q;
  logic rst_dsp_q;

  acq_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_dsp_sync (
    .clk (clk_dsp),
    .rst (1'b0),
    .d   (rst_dsp_n),
    .q   (dsp_released)
  );

  always_ff @(posedge clk_dsp) begin
    part_rst_n_q <= dsp_released;
    rst_dsp_q    <= ~part_rst_n_q;
  end

  assign part_rst_n = part_rst_n_q;
  assign rst_dsp    = rst_dsp_q;

  // Divider phase, set in the cycle after the synchronizer releases
  assign phase_set = dsp_released & ~part_rst_n_q;

  // --------------------------------------------------------------------------
  // clk_div2
  // --------------------------------------------------------------------------
  // rst_div2_dsp_q rises in the cycle after the synchronizer output falls, so
  // the result port is held in reset from the first clk_div2 edge at or after
  // the fourth clk_dsp edge of a reset. It stays high three cycles longer than
  // rst_dsp_q, and rst_div2_q one clk_div2 edge longer again, so the clk_div2
  // registers see two reset edges after the divider phase is known. The
  // clk_dsp side ignores clk_div2 signals while rst_div2_dsp_q is high,
  // because at power-up they are still unknown then.
  logic [1:0] div2_hold_q;
  logic       rst_div2_dsp_q;
  logic       rst_div2_q;

  always_ff @(posedge clk_dsp) begin
    div2_hold_q    <= {div2_hold_q[0], rst_dsp_q};
    rst_div2_dsp_q <= ~dsp_released | ~part_rst_n_q | rst_dsp_q | div2_hold_q[0] | div2_hold_q[1];
  end

  always_ff @(posedge clk_div2) begin
    rst_div2_q <= rst_div2_dsp_q;
  end

  assign rst_div2_dsp = rst_div2_dsp_q;
  assign rst_div2     = rst_div2_q | rst_div2_dsp_q;

  // --------------------------------------------------------------------------
  // pclk
  // --------------------------------------------------------------------------
  logic pclk_released;

  acq_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_pclk_sync (
    .clk (pclk_int),
    .rst (1'b0),
    .d   (presetn),
    .q   (pclk_released)
  );

  assign rst_pclk = ~pclk_released;

endmodule
