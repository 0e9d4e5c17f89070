// ============================================================================
// readout_select.sv  Two-cycle proof of the read register's select
// ============================================================================
// The constraints give rd_sub_q to the read register two clk_dsp cycles.
// This harness proves that rd_sub_q never changes at the edge before one
// at which the read register loads, once a reset has been seen.

module readout_select_props (
  input logic       clk,
  input logic       rst,
  input logic       rd_load_q,
  input logic [2:0] rd_sub_q
);

  logic       reset_seen = 1'b0;
  logic       checked    = 1'b0;
  logic [2:0] rd_sub_past;

  always_ff @(posedge clk) begin
    reset_seen  <= reset_seen | rst;
    checked     <= reset_seen;
    rd_sub_past <= rd_sub_q;
  end

  always_comb begin
    if (checked && rd_load_q) begin
      assert (rd_sub_q == rd_sub_past);
    end
  end

endmodule

module readout_select_check (
  input logic          clk_dsp,
  input logic          phase_set,
  input logic          rst,
  input logic          rst_div2_dsp,
  input logic [7:0]    frozen,
  input logic [7:0]    wr_en,
  input logic [47:0]   wr_addr,
  input logic          rd_req,
  input logic [2:0]    rd_sub,
  input logic [5:0]    rd_addr,
  input logic [2047:0] sram_rdata,
  input logic          free_phase
);

  // Phase source
  // The planted fault drives the read side's phase from a free input, which
  // must break the proof.
  logic res_phase_int;
  logic clock_phase;

  acq_clock u_clock (
    .clk_dsp       (clk_dsp),
    .pclk          (1'b0),
    .scan_mode     (1'b0),
    .phase_set     (phase_set),
    .clk_div2      (),
    .pclk_int      (),
    .res_phase     (),
    .res_phase_int (clock_phase)
  );

`ifdef FREE_PHASE
  assign res_phase_int = free_phase;
`else
  assign res_phase_int = clock_phase;
`endif

  acq_readout u_readout (
    .clk           (clk_dsp),
    .rst           (rst),
    .res_phase_int (res_phase_int),
    .rst_div2_dsp  (rst_div2_dsp),
    .frozen        (frozen),
    .wr_en         (wr_en),
    .wr_addr       (wr_addr),
    .rd_req        (rd_req),
    .rd_sub        (rd_sub),
    .rd_addr       (rd_addr),
    .rd_data       (),
    .sram_ce       (),
    .sram_we       (),
    .sram_addr     (),
    .sram_rdata    (sram_rdata)
  );

endmodule

bind acq_readout readout_select_props u_select_props (
  .clk       (clk),
  .rst       (rst),
  .rd_load_q (rd_load_q),
  .rd_sub_q  (rd_sub_q)
);
