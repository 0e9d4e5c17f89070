// ============================================================================
// acq_part_stream.sv  Fixed-delay sample pipeline to the capture port
// ============================================================================

module acq_part_stream (
  input  logic         clk_dsp,
  input  logic         reset_n,
  input  logic         word_valid,
  input  logic [255:0] word_data,
  output logic         out_next_valid,
  output logic         out_later_valid,
  output logic         cap_valid,
  output logic [255:0] cap_data
);

  // Stage 1 is the input port register, and stage 12 is the capture port
  // register.
  logic [255:0] stage_data [2:12];
  logic [12:2]  stage_valid;

  // Each stage holds the complement of the one before it. The kit's
  // flip-flops have only an inverted output, so no inverter is needed
  // between stages.
  always_ff @(posedge clk_dsp) begin
    stage_data[2] <= ~word_data;
    for (int k = 3; k <= 12; k++)
      stage_data[k] <= ~stage_data[k-1];
  end

  always_ff @(posedge clk_dsp) begin
    if (!reset_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[11:2], word_valid};
  end

  assign cap_data        = ~stage_data[12];
  assign cap_valid       = stage_valid[12];
  assign out_next_valid  = stage_valid[11];
  assign out_later_valid = stage_valid[10];

endmodule
