// ============================================================================
// acq_apb.sv  APB3 slave and register file
// ============================================================================

module acq_apb (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_enable,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]   apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  output logic          ctrl_enable,
  output logic [7:0]    sc_enable,
  output logic [63:0]   thresh,
  output logic [1023:0] ref_words,

  input  logic          busy_div2,
  input  logic          land_req,
  input  logic [159:0]  held_result,
  output logic          land_ack
);

  // ==========================================================================
  // Decode
  // ==========================================================================
  logic [9:0] word_addr;
  logic       access;
  logic       complete;
  logic       hit_ctrl;
  logic       hit_status;
  logic       hit_count;
  logic       hit_result;
  logic       hit_thresh;
  logic       hit_ref;
  logic       config_locked;
  logic       error;
  logic       write_ok;
  logic       read_ok;
  logic       pready_q;
  logic       pslverr_q;
  logic       busy_pclk;
  logic       enable_q;

  assign word_addr = apb_paddr[11:2];

  // The first access-phase cycle decodes and reads, and pready_q marks the
  // second. Writes take effect only at the edge that completes the transfer,
  // and PREADY is masked while the synchronized reset is high, so a transfer
  // that meets the reset is held and acts once, after the reset ends.
  assign access   = apb_psel & apb_penable & ~pready_q;
  assign complete = apb_psel & apb_penable & pready_q & ~rst;

  assign hit_ctrl   = word_addr == 10'd0;
  assign hit_status = word_addr == 10'd1;
  assign hit_count  = word_addr == 10'd2;
  assign hit_result = word_addr >= 10'd4 && word_addr <= 10'd8;
  assign hit_thresh = word_addr[9:3] == 7'd2;
  assign hit_ref    = word_addr[9:5] == 5'd2;

  assign config_locked = enable_q | busy_pclk;

  always_comb begin
    error = 1'b0;
    if (!(hit_ctrl | hit_status | hit_count | hit_result | hit_thresh | hit_ref)) begin
      error = 1'b1;
    end
    if (apb_pwrite && (hit_count || hit_result)) begin
      error = 1'b1;
    end
    if (apb_pwrite && (hit_thresh || hit_ref) && config_locked) begin
      error = 1'b1;
    end
  end

  assign write_ok = complete & apb_pwrite & ~pslverr_q;
  assign read_ok  = access & ~apb_pwrite & ~error;

  // ==========================================================================
  // Control and thresholds
  // ==========================================================================
  logic [7:0]      sc_enable_q;
  logic [7:0][7:0] thresh_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q    <= 1'b0;
      sc_enable_q <= '0;
    end else if (write_ok && hit_ctrl) begin
      enable_q    <= apb_pwdata[0];
      sc_enable_q <= apb_pwdata[15:8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      thresh_q <= {8{8'h80}};
    end else if (write_ok && hit_thresh) begin
      thresh_q[word_addr[2:0]] <= apb_pwdata[7:0];
    end
  end

  assign ctrl_enable = enable_q;
  assign sc_enable   = sc_enable_q;
  assign thresh      = thresh_q;

  // ==========================================================================
  // References
  // ==========================================================================
  // No reset, so presetn never changes a reference under a running search.
  // Each word has its own clock gate, and for the same reason its enable is
  // not opened by the reset.
  logic [31:0][31:0] ref_q;

  for (genvar k = 0; k < 32; k++) begin : ref_word
    logic        ref_write;
    logic        ref_clk;
    logic [31:0] value_q;

    assign ref_write = write_ok & hit_ref & (word_addr[4:0] == 5'(k));

    acq_clk_gate u_gate (
      .clk         (clk),
      .enable      (ref_write),
      .test_enable (test_enable),
      .gclk        (ref_clk)
    );

    always_ff @(posedge ref_clk) begin
      value_q <= apb_pwdata;
    end

    assign ref_q[k] = value_q;
  end

  assign ref_words = ref_q;

  // ==========================================================================
  // Result landing
  // ==========================================================================
  // Four-phase handshake on held data. A result lands at the first edge at
  // which the synchronized request is high and the acknowledge is still low.
  logic              land_sync;
  logic              land_ack_q;
  logic              land;
  logic              read_result0;
  logic              clear_lost;
  logic [4:0][31:0]  result_q;
  logic [3:0][31:0]  shadow_q;
  logic [15:0]       count_q;
  logic              res_new_q;
  logic              res_lost_q;

  acq_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_land_sync (
    .clk (clk),
    .rst (rst),
    .d   (land_req),
    .q   (land_sync)
  );

  acq_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_busy_sync (
    .clk (clk),
    .rst (rst),
    .d   (busy_div2),
    .q   (busy_pclk)
  );

  assign land         = land_sync & ~land_ack_q;
  assign read_result0 = read_ok & (word_addr == 10'd4);
  assign clear_lost   = write_ok & hit_status & apb_pwdata[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      land_ack_q <= 1'b0;
    end else begin
      land_ack_q <= land_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_q <= '0;
      count_q  <= '0;
    end else if (land) begin
      result_q <= held_result;
      count_q  <= count_q + 16'd1;
    end
  end

  // A RES0 read in the landing cycle returns and shadows the earlier result.
  // That result has been read, so it does not count as lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      res_new_q  <= 1'b0;
      res_lost_q <= 1'b0;
    end else begin
      if (land) begin
        res_new_q <= 1'b1;
      end else if (read_result0) begin
        res_new_q <= 1'b0;
      end
      if (land && res_new_q && !read_result0) begin
        res_lost_q <= 1'b1;
      end else if (clear_lost) begin
        res_lost_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_q <= '0;
    end else if (read_result0) begin
      shadow_q <= result_q[4:1];
    end
  end

  assign land_ack = land_ack_q;

  // ==========================================================================
  // Read data and response
  // ==========================================================================
  logic [31:0] read_value;
  logic [31:0] prdata_q;

  always_comb begin
    read_value = '0;
    if (hit_ctrl) begin
      read_value = {16'd0, sc_enable_q, 7'd0, enable_q};
    end
    if (hit_status) begin
      read_value = {29'd0, busy_pclk, res_lost_q, res_new_q};
    end
    if (hit_count) begin
      read_value = {16'd0, count_q};
    end
    if (word_addr == 10'd4) begin
      read_value = result_q[0];
    end
    if (hit_result && word_addr != 10'd4) begin
      read_value = shadow_q[word_addr[3:0] - 4'd5];
    end
    if (hit_thresh) begin
      read_value = {24'd0, thresh_q[word_addr[2:0]]};
    end
    if (hit_ref) begin
      read_value = ref_q[word_addr[4:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else begin
      pready_q  <= access;
      pslverr_q <= access & error;
      prdata_q  <= read_ok ? read_value : 32'd0;
    end
  end

  assign apb_prdata  = prdata_q;
  assign apb_pready  = pready_q & ~rst;
  assign apb_pslverr = pslverr_q;

endmodule
