// ============================================================================
// acq_readout.sv  SRAM port control and the shared read register
// ============================================================================

module acq_readout (
  input  logic          clk,
  input  logic          rst,
  input  logic          res_phase_int,
  input  logic          rst_div2_dsp,

  input  logic [7:0]    frozen,
  input  logic [7:0]    wr_en,
  input  logic [47:0]   wr_addr,

  input  logic          rd_req,
  input  logic [2:0]    rd_sub,
  input  logic [5:0]    rd_addr,
  output logic [255:0]  rd_data,

  output logic [7:0]    sram_ce,
  output logic [7:0]    sram_we,
  output logic [47:0]   sram_addr,
  input  logic [2047:0] sram_rdata
);

  // --------------------------------------------------------------------------
  // Read request
  // --------------------------------------------------------------------------
  // A request is taken once, in the first clk_dsp cycle of its clk_div2
  // cycle. Launched at clk_dsp edge t (a clk_div2 edge): SRAM pins set at
  // t+1, SRAM read at t+2, read register loaded at t+3, and taken by the
  // correlator at the clk_div2 edge t+4.
  logic            rd_fire;
  logic [7:0]      rd_ce_q;
  logic            rd_load_q;
  logic [5:0]      rd_addr_q;
  logic [2:0]      rd_sub_q;
  logic [7:0]      rd_select;

  assign rd_fire = rd_req & res_phase_int & ~rst_div2_dsp;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      rd_select[k] = rd_fire & frozen[k] & (rd_sub == 3'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ce_q   <= '0;
      rd_load_q <= 1'b0;
    end else begin
      rd_ce_q   <= rd_select;
      rd_load_q <= |rd_ce_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_fire) begin
      rd_addr_q <= rd_addr;
      rd_sub_q  <= rd_sub;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM pins
  // --------------------------------------------------------------------------
  // The capture side writes while a window is open. Reads only reach frozen
  // windows, and a frozen window takes no write, so the two never meet.
  logic [7:0][5:0] write_addr;
  logic [7:0][5:0] pin_addr;

  assign write_addr = wr_addr;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      sram_ce[k]  = wr_en[k] | rd_ce_q[k];
      sram_we[k]  = wr_en[k];
      pin_addr[k] = frozen[k] ? rd_addr_q : write_addr[k];
    end
  end

  assign sram_addr = pin_addr;

  // --------------------------------------------------------------------------
  // Read path
  // --------------------------------------------------------------------------
  // Each side's 4:1 mux is a chain of AND-OR stages, one beside each SRAM's
  // pins, starting from the outer SRAM. Only one 256-bit bus then crosses
  // each SRAM on its way to the read register above the keep-out. The chain
  // nets are kept so that synthesis does not rebalance them into a tree.
  logic [7:0][255:0]       word;
  logic [7:0]              word_select;
  (* keep *) logic [3:0][255:0] west_chain;
  (* keep *) logic [3:0][255:0] east_chain;
  logic [255:0]            rd_data_q;

  assign word = sram_rdata;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      word_select[k] = rd_sub_q == 3'(k);
    end
  end

  always_comb begin
    west_chain[0] = word[0] & {256{word_select[0]}};
    east_chain[0] = word[7] & {256{word_select[7]}};
    for (int k = 1; k < 4; k++) begin
      west_chain[k] = west_chain[k - 1] | (word[k] & {256{word_select[k]}});
      east_chain[k] = east_chain[k - 1] | (word[7 - k] & {256{word_select[7 - k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rd_load_q) begin
      rd_data_q <= west_chain[3] | east_chain[3];
    end
  end

  assign rd_data = rd_data_q;

endmodule
