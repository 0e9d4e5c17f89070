// ============================================================================
// acq_part.sv  Subcarrier partition: coarse detection and sample stream
// ============================================================================

module acq_part #(
  parameter int METRIC_POS = 4
) (
  input  logic         clk_dsp,
  input  logic         rst_n,
  input  logic         rx_valid,
  input  logic [255:0] rx_data,
  input  logic         cfg_enable,
  input  logic [7:0]   cfg_thresh,
  output logic         cap_valid,
  output logic [255:0] cap_data,
  output logic         det_valid,
  output logic [8:0]   det_pos,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  // Scan chains are stitched into the placed netlist.
  assign scan_out = 4'b0000;

  // ==========================================================================
  // Input
  // ==========================================================================

  logic         reset_n;
  logic         word_valid;
  logic [255:0] word_data;
  logic         enable;
  logic         accept;
  logic [127:0] sample;
  logic [7:0]   thresh;

  acq_part_input u_input (
    .clk_dsp    (clk_dsp),
    .rst_n      (rst_n),
    .rx_valid   (rx_valid),
    .rx_data    (rx_data),
    .cfg_enable (cfg_enable),
    .cfg_thresh (cfg_thresh),
    .reset_n    (reset_n),
    .word_valid (word_valid),
    .word_data  (word_data),
    .enable     (enable),
    .accept     (accept),
    .sample     (sample),
    .thresh     (thresh)
  );

  // ==========================================================================
  // Detection path
  // ==========================================================================

  logic [127:0] sample_old;

  acq_part_delay #(
    .WIDTH (128),
    .DEPTH (4)
  ) u_delay (
    .clk_dsp (clk_dsp),
    .clear   (!enable),
    .shift   (accept),
    .din     (sample),
    .dout    (sample_old)
  );

  logic                        part_valid;
  logic [METRIC_POS-1:0][12:0] part_re;
  logic [METRIC_POS-1:0][11:0] part_im;
  logic [METRIC_POS-1:0][11:0] part_r;

  acq_part_products #(
    .METRIC_POS (METRIC_POS)
  ) u_products (
    .clk_dsp   (clk_dsp),
    .enable    (enable),
    .valid_in  (accept),
    .current   (sample),
    .previous  (sample_old),
    .valid_out (part_valid),
    .part_re   (part_re),
    .part_im   (part_im),
    .part_r    (part_r)
  );

  logic                        sum_valid;
  logic [METRIC_POS-1:0][14:0] sum_re;
  logic [METRIC_POS-1:0][13:0] sum_im;
  logic [METRIC_POS-1:0][13:0] sum_r;

  acq_part_msum #(
    .METRIC_POS (METRIC_POS)
  ) u_msum (
    .clk_dsp   (clk_dsp),
    .enable    (enable),
    .valid_in  (part_valid),
    .part_re   (part_re),
    .part_im   (part_im),
    .part_r    (part_r),
    .valid_out (sum_valid),
    .sum_re    (sum_re),
    .sum_im    (sum_im),
    .sum_r     (sum_r)
  );

  logic                  above_valid;
  logic [METRIC_POS-1:0] above;

  acq_part_metric #(
    .METRIC_POS (METRIC_POS)
  ) u_metric (
    .clk_dsp   (clk_dsp),
    .enable    (enable),
    .valid_in  (sum_valid),
    .sum_re    (sum_re),
    .sum_im    (sum_im),
    .sum_r     (sum_r),
    .thresh    (thresh),
    .valid_out (above_valid),
    .above     (above)
  );

  logic out_next_valid;
  logic out_later_valid;

  acq_part_plateau #(
    .METRIC_POS (METRIC_POS)
  ) u_plateau (
    .clk_dsp         (clk_dsp),
    .reset_n         (reset_n),
    .enable          (enable),
    .valid_in        (above_valid),
    .above           (above),
    .out_next_valid  (out_next_valid),
    .out_later_valid (out_later_valid),
    .det_valid       (det_valid),
    .det_pos         (det_pos)
  );

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  acq_part_stream u_stream (
    .clk_dsp         (clk_dsp),
    .reset_n         (reset_n),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .out_next_valid  (out_next_valid),
    .out_later_valid (out_later_valid),
    .cap_valid       (cap_valid),
    .cap_data        (cap_data)
  );

endmodule
