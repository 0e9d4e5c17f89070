// ============================================================================
// acq_part_input.sv  Port registers and sample truncation
// ============================================================================

module acq_part_input (
  input  logic         clk_dsp,
  input  logic         rst_n,
  input  logic         rx_valid,
  input  logic [255:0] rx_data,
  input  logic         cfg_enable,
  input  logic [7:0]   cfg_thresh,
  output logic         reset_n,
  output logic         word_valid,
  output logic [255:0] word_data,
  output logic         enable,
  output logic         accept,
  output logic [127:0] sample,
  output logic [7:0]   thresh
);

  // Reset register. The reset timing of the interface counts this stage, so
  // the first word accepted is the one sampled one edge after rst_n is
  // first sampled high.
  always_ff @(posedge clk_dsp) begin
    reset_n <= rst_n;
  end

  // Control port registers
  always_ff @(posedge clk_dsp) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      enable     <= 1'b0;
    end else begin
      word_valid <= rx_valid;
      enable     <= cfg_enable;
    end
  end

  // Data port registers
  always_ff @(posedge clk_dsp) begin
    word_data <= rx_data;
    thresh    <= cfg_thresh;
  end

  assign accept = word_valid & enable;

  // Truncation to I[7:4] and Q[7:4], one byte per symbol and polarization
  for (genvar n = 0; n < 16; n++) begin : g_trunc
    assign sample[8*n+4 +: 4] = word_data[16*n+12 +: 4];
    assign sample[8*n   +: 4] = word_data[16*n+4  +: 4];
  end

endmodule
