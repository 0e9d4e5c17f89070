// ============================================================================
// acq_top.sv  Tuxford-ACQ top level
// ============================================================================

module acq_top (
  // North: sample streams
  input  logic         rx0_valid,
  input  logic [255:0] rx0_data,
  input  logic         rx1_valid,
  input  logic [255:0] rx1_data,
  input  logic         rx2_valid,
  input  logic [255:0] rx2_data,
  input  logic         rx3_valid,
  input  logic [255:0] rx3_data,
  input  logic         rx4_valid,
  input  logic [255:0] rx4_data,
  input  logic         rx5_valid,
  input  logic [255:0] rx5_data,
  input  logic         rx6_valid,
  input  logic [255:0] rx6_data,
  input  logic         rx7_valid,
  input  logic [255:0] rx7_data,

  // South: result port, clock, reset and scan
  output logic         res_valid,
  input  logic         res_ready,
  output logic [159:0] res_data,
  output logic         res_phase,
  input  logic         clk_dsp,
  input  logic         rst_dsp_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,

  // East: APB3
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk_div2;
  logic pclk_int;
  logic res_phase_int;
  logic phase_set;
  logic rst_dsp;
  logic part_rst_n;
  logic rst_div2;
  logic rst_div2_dsp;
  logic rst_pclk;

  acq_clock u_clock (
    .clk_dsp       (clk_dsp),
    .pclk          (pclk),
    .scan_mode     (scan_mode),
    .phase_set     (phase_set),
    .clk_div2      (clk_div2),
    .pclk_int      (pclk_int),
    .res_phase     (res_phase),
    .res_phase_int (res_phase_int)
  );

  acq_reset u_reset (
    .clk_dsp      (clk_dsp),
    .clk_div2     (clk_div2),
    .pclk_int     (pclk_int),
    .rst_dsp_n    (rst_dsp_n),
    .presetn      (presetn),
    .rst_dsp      (rst_dsp),
    .part_rst_n   (part_rst_n),
    .phase_set    (phase_set),
    .rst_div2     (rst_div2),
    .rst_div2_dsp (rst_div2_dsp),
    .rst_pclk     (rst_pclk)
  );

  // ==========================================================================
  // Partitions, west to east
  // ==========================================================================
  // Top scan segments and lockup latches are stitched in after placement, so
  // here chain 4k+i only passes through chain i of partition k.
  logic [7:0]        rx_valid;
  logic [7:0]        cfg_enable;
  logic [7:0][7:0]   cfg_thresh;
  logic [7:0]        cap_valid;
  logic [7:0][255:0] cap_data;
  logic [7:0]        det_valid;
  logic [7:0][8:0]   cap_det_pos;

  assign rx_valid = {rx7_valid, rx6_valid, rx5_valid, rx4_valid, rx3_valid, rx2_valid, rx1_valid, rx0_valid};

  acq_part u_part0 (
    .clk_dsp    (clk_dsp),
    .rst_n      (part_rst_n),
    .rx_valid   (rx0_valid),
    .rx_data    (rx0_data),
    .cfg_enable (cfg_enable[0]),
    .cfg_thresh (cfg_thresh[0]),
    .cap_valid  (cap_valid[0]),
    .cap_data   (cap_data[0]),
    .det_valid  (det_valid[0]),
    .det_pos    (cap_det_pos[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  acq_part u_part1 (
    .clk_dsp    (clk_dsp),
    .rst_n      (part_rst_n),
    .rx_valid   (rx1_valid),
    .rx_data    (rx1_data),
    .cfg_enable (cfg_enable[1]),
    .cfg_thresh (cfg_thresh[1]),
    .cap_valid  (cap_valid[1]),
    .cap_data   (cap_data[1]),
    .det_valid  (det_valid[1]),
    .det_pos    (cap_det_pos[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  acq_part u_part2 (
    .clk_dsp    (clk_dsp),
    .rst_n      (part_rst_n),
    .rx_valid   (rx2_valid),
    .rx_data    (rx2_data),
    .cfg_enable (cfg_enable[2]),
    .cfg_thresh (cfg_thresh[2]),
    .cap_valid  (cap_valid[2]),
    .cap_data   (cap_data[2]),
    .det_valid  (det_valid[2]),
    .det_pos    (cap_det_pos[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  acq_part u_part3 (
    .clk_dsp    (clk_dsp),
    .rst_n      (part_rst_n),
    .rx_valid   (rx3_valid),
    .rx_data    (rx3_data),
    .cfg_enable (cfg_enable[3]),
    .cfg_thresh (cfg_thresh[3]),
    .cap_valid  (cap_valid[3]),
    .cap_data   (cap_data[3]),
    .det_valid  (det_valid[3]),
    .det_pos    (cap_det_pos[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  acq_part u_part4 (
    .clk_dsp    (clk_dsp),
    .rst_n      (part_rst_n),
    .rx_valid   (rx4_valid),
    .rx_data    (rx4_data),
    .cfg_enable (cfg_enable[4]),
    .cfg_thresh (cfg_thresh[4]),
    .cap_valid  (cap_valid[4]),
    .cap_data   (cap_data[4]),
    .det_valid  (det_valid[4]),
    .det_pos    (cap_det_pos[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  acq_part u_part5 (
    .clk_dsp    (clk_dsp),
    .rst_n      (part_rst_n),
    .rx_valid   (rx5_valid),
    .rx_data    (rx5_data),
    .cfg_enable (cfg_enable[5]),
    .cfg_thresh (cfg_thresh[5]),
    .cap_valid  (cap_valid[5]),
    .cap_data   (cap_data[5]),
    .det_valid  (det_valid[5]),
    .det_pos    (cap_det_pos[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  acq_part u_part6 (
    .clk_dsp    (clk_dsp),
    .rst_n      (part_rst_n),
    .rx_valid   (rx6_valid),
    .rx_data    (rx6_data),
    .cfg_enable (cfg_enable[6]),
    .cfg_thresh (cfg_thresh[6]),
    .cap_valid  (cap_valid[6]),
    .cap_data   (cap_data[6]),
    .det_valid  (det_valid[6]),
    .det_pos    (cap_det_pos[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );

  acq_part u_part7 (
    .clk_dsp    (clk_dsp),
    .rst_n      (part_rst_n),
    .rx_valid   (rx7_valid),
    .rx_data    (rx7_data),
    .cfg_enable (cfg_enable[7]),
    .cfg_thresh (cfg_thresh[7]),
    .cap_valid  (cap_valid[7]),
    .cap_data   (cap_data[7]),
    .det_valid  (det_valid[7]),
    .det_pos    (cap_det_pos[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );

  // ==========================================================================
  // Capture
  // ==========================================================================
  logic          ctrl_enable;
  logic [7:0]    sc_enable;
  logic [63:0]   thresh;
  logic [7:0]    window_release;
  logic [7:0]    frozen;
  logic [47:0]   det_addr;
  logic [71:0]   det_pos;
  logic [135:0]  coarse;
  logic [7:0]    wr_en;
  logic [47:0]   wr_addr;

  acq_capture u_capture (
    .clk            (clk_dsp),
    .rst            (rst_dsp),
    .res_phase_int  (res_phase_int),
    .rst_div2_dsp   (rst_div2_dsp),
    .ctrl_enable    (ctrl_enable),
    .sc_enable      (sc_enable),
    .thresh         (thresh),
    .cfg_enable     (cfg_enable),
    .cfg_thresh     (cfg_thresh),
    .rx_valid       (rx_valid),
    .cap_valid      (cap_valid),
    .det_valid      (det_valid),
    .cap_det_pos    (cap_det_pos),
    .release_window (window_release),
    .frozen         (frozen),
    .det_addr       (det_addr),
    .det_pos        (det_pos),
    .coarse         (coarse),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr)
  );

  // ==========================================================================
  // Capture SRAMs and read path
  // ==========================================================================
  // cap_data drives the SRAM data pins with no register at the top.
  logic              rd_req;
  logic [2:0]        rd_sub;
  logic [5:0]        rd_addr;
  logic [255:0]      rd_data;
  logic [7:0]        sram_ce;
  logic [7:0]        sram_we;
  logic [7:0][5:0]   sram_addr;
  logic [7:0][255:0] sram_rdata;

  acq_readout u_readout (
    .clk           (clk_dsp),
    .rst           (rst_dsp),
    .res_phase_int (res_phase_int),
    .rst_div2_dsp  (rst_div2_dsp),
    .frozen        (frozen),
    .wr_en         (wr_en),
    .wr_addr       (wr_addr),
    .rd_req        (rd_req),
    .rd_sub        (rd_sub),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .sram_ce       (sram_ce),
    .sram_we       (sram_we),
    .sram_addr     (sram_addr),
    .sram_rdata    (sram_rdata)
  );

  acq_sram u_sram0 (
    .clk   (clk_dsp),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (cap_data[0]),
    .rdata (sram_rdata[0])
  );

  acq_sram u_sram1 (
    .clk   (clk_dsp),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (cap_data[1]),
    .rdata (sram_rdata[1])
  );

  acq_sram u_sram2 (
    .clk   (clk_dsp),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[2]),
    .wdata (cap_data[2]),
    .rdata (sram_rdata[2])
  );

  acq_sram u_sram3 (
    .clk   (clk_dsp),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[3]),
    .wdata (cap_data[3]),
    .rdata (sram_rdata[3])
  );

  acq_sram u_sram4 (
    .clk   (clk_dsp),
    .ce    (sram_ce[4]),
    .we    (sram_we[4]),
    .addr  (sram_addr[4]),
    .wdata (cap_data[4]),
    .rdata (sram_rdata[4])
  );

  acq_sram u_sram5 (
    .clk   (clk_dsp),
    .ce    (sram_ce[5]),
    .we    (sram_we[5]),
    .addr  (sram_addr[5]),
    .wdata (cap_data[5]),
    .rdata (sram_rdata[5])
  );

  acq_sram u_sram6 (
    .clk   (clk_dsp),
    .ce    (sram_ce[6]),
    .we    (sram_we[6]),
    .addr  (sram_addr[6]),
    .wdata (cap_data[6]),
    .rdata (sram_rdata[6])
  );

  acq_sram u_sram7 (
    .clk   (clk_dsp),
    .ce    (sram_ce[7]),
    .we    (sram_we[7]),
    .addr  (sram_addr[7]),
    .wdata (cap_data[7]),
    .rdata (sram_rdata[7])
  );

  // ==========================================================================
  // Fine search and results
  // ==========================================================================
  logic          enable_div2;
  logic          busy_div2;
  logic          start;
  logic [2:0]    start_sub;
  logic          start_ready;
  logic [1023:0] ref_words;
  logic          result_valid;
  logic [159:0]  result_data;
  logic [2:0]    result_sub;
  logic          result_taken;
  logic [159:0]  held_result;
  logic          land_req;
  logic          land_ack;

  acq_sched u_sched (
    .clk         (clk_div2),
    .rst         (rst_div2),
    .enable_div2 (enable_div2),
    .frozen      (frozen),
    .start_ready (start_ready),
    .start       (start),
    .start_sub   (start_sub)
  );

  acq_fine u_fine (
    .clk          (clk_div2),
    .rst          (rst_div2),
    .ctrl_enable  (ctrl_enable),
    .enable_div2  (enable_div2),
    .busy_div2    (busy_div2),
    .start        (start),
    .start_sub    (start_sub),
    .start_ready  (start_ready),
    .frozen       (frozen),
    .det_addr     (det_addr),
    .det_pos      (det_pos),
    .rd_req       (rd_req),
    .rd_sub       (rd_sub),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .ref_words    (ref_words),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_sub   (result_sub),
    .result_taken (result_taken)
  );

  acq_result u_result (
    .clk            (clk_div2),
    .rst            (rst_div2),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_sub     (result_sub),
    .result_taken   (result_taken),
    .coarse         (coarse),
    .frozen         (frozen),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .held_result    (held_result),
    .land_req       (land_req),
    .land_ack       (land_ack),
    .window_release (window_release)
  );

  // ==========================================================================
  // APB
  // ==========================================================================
  acq_apb u_apb (
    .clk         (pclk_int),
    .rst         (rst_pclk),
    .test_enable (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .ctrl_enable (ctrl_enable),
    .sc_enable   (sc_enable),
    .thresh      (thresh),
    .ref_words   (ref_words),
    .busy_div2   (busy_div2),
    .land_req    (land_req),
    .held_result (held_result),
    .land_ack    (land_ack)
  );

endmodule
