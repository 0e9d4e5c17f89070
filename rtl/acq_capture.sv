// ============================================================================
// acq_capture.sv  Capture windows, freeze control and coarse position
// ============================================================================

module acq_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic         res_phase_int,
  input  logic         rst_div2_dsp,

  input  logic         ctrl_enable,
  input  logic [7:0]   sc_enable,
  input  logic [63:0]  thresh,
  output logic [7:0]   cfg_enable,
  output logic [63:0]  cfg_thresh,

  input  logic [7:0]   rx_valid,
  input  logic [7:0]   cap_valid,
  input  logic [7:0]   det_valid,
  input  logic [71:0]  cap_det_pos,

  input  logic [7:0]   release_window,
  output logic [7:0]   frozen,
  output logic [47:0]  det_addr,
  output logic [71:0]  det_pos,
  output logic [135:0] coarse,

  output logic [7:0]   wr_en,
  output logic [47:0]  wr_addr
);

  // ==========================================================================
  // Configuration
  // ==========================================================================
  logic        enable_dsp;
  logic [7:0]  sc_copy_q;
  logic [63:0] thresh_copy_q;
  logic [7:0]  cfg_enable_q;

  acq_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_enable_sync (
    .clk (clk),
    .rst (rst),
    .d   (ctrl_enable),
    .q   (enable_dsp)
  );

  // Copies follow the pclk registers only while the synchronized enable is
  // low, and hold while it is high.
  always_ff @(posedge clk) begin
    if (!enable_dsp) begin
      sc_copy_q     <= sc_enable;
      thresh_copy_q <= thresh;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable_q <= '0;
    end else begin
      cfg_enable_q <= sc_copy_q & {8{enable_dsp}};
    end
  end

  assign cfg_enable = cfg_enable_q;
  assign cfg_thresh = thresh_copy_q;

  // ==========================================================================
  // Windows
  // ==========================================================================
  logic [7:0]      frozen_q;
  logic [7:0][5:0] wptr_q;
  logic [7:0][5:0] written_q;
  logic [7:0][5:0] det_addr_q;
  logic [7:0][8:0] det_pos_q;
  logic [7:0][8:0] part_det_pos;
  logic [7:0]      write;
  logic [7:0]      release_hit;
  logic [7:0]      rearm;
  logic [7:0]      freeze;

  assign part_det_pos = cap_det_pos;

  // Write, release and freeze decisions
  // A release pulse lasts one clk_div2 cycle, so only its first clk_dsp cycle
  // counts.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      write[k]       = cap_valid[k] & ~frozen_q[k];
      wr_en[k]       = write[k] & ~rst;
      release_hit[k] = release_window[k] & res_phase_int & ~rst_div2_dsp;
      rearm[k]       = ~cfg_enable_q[k] | release_hit[k];
      freeze[k]      = write[k] & det_valid[k] & cfg_enable_q[k] & (written_q[k] == 6'd63);
    end
  end

  // Write pointer, freeze flag and count of words since re-arm
  // written_q saturates at 63: a detection freezes only with the 64th word or
  // a later one.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (rst) begin
        wptr_q[k]    <= '0;
        frozen_q[k]  <= 1'b0;
        written_q[k] <= '0;
      end else begin
        if (write[k]) begin
          wptr_q[k] <= wptr_q[k] + 6'd1;
        end
        if (rearm[k]) begin
          frozen_q[k]  <= 1'b0;
          written_q[k] <= '0;
        end else begin
          if (freeze[k]) begin
            frozen_q[k] <= 1'b1;
          end
          if (write[k] && written_q[k] != 6'd63) begin
            written_q[k] <= written_q[k] + 6'd1;
          end
        end
      end
    end
  end

  // Detection word of each frozen window
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (freeze[k]) begin
        det_addr_q[k] <= wptr_q[k];
        det_pos_q[k]  <= part_det_pos[k];
      end
    end
  end

  assign frozen   = frozen_q;
  assign det_addr = det_addr_q;
  assign det_pos  = det_pos_q;
  assign wr_addr  = wptr_q;

  // ==========================================================================
  // Coarse position
  // ==========================================================================
  // rx_tap_q samples rx<k>_valid at the port and leaves reset at the same edge
  // as the partition, so it counts exactly the words that the partition
  // accepts. ahead_q counts the words tapped but not yet seen on cap_valid,
  // which matches the two streams without relying on the partition's delay.
  //
  // coarse_base_q counts the words tapped after the newest stored word, up to
  // the word tapped one edge earlier. At the freeze it starts from the words
  // still in flight behind the detection word. The symbols from the coarse
  // centre to the newest stored word are det_pos, which NEWEST carries.
  //
  // COARSE counts up to the rx word of the cycle that ends at the edge at
  // which res_valid rises, so it comes from registers alone and no path runs
  // from the north ports to the result register.
  logic [7:0]       rx_tap_q;
  logic [7:0][3:0]  ahead_q;
  logic [7:0][16:0] coarse_base_q;
  logic [7:0][16:0] coarse_init;
  logic [7:0][16:0] coarse_plus_1;
  logic [7:0][16:0] coarse_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_tap_q <= '0;
    end else begin
      rx_tap_q <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (rst) begin
        ahead_q[k] <= '0;
      end else begin
        ahead_q[k] <= ahead_q[k] + 4'(rx_tap_q[k]) - 4'(cap_valid[k]);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      coarse_init[k]   = 17'(ahead_q[k] + 4'(rx_tap_q[k]));
      coarse_plus_1[k] = coarse_base_q[k] + 17'd1;
      coarse_now[k]    = rx_tap_q[k] ? coarse_plus_1[k] : coarse_base_q[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (freeze[k]) begin
        coarse_base_q[k] <= coarse_init[k];
      end else begin
        coarse_base_q[k] <= coarse_now[k];
      end
    end
  end

  assign coarse = coarse_now;

endmodule
