// ============================================================================
// acq_four_state_tb.sv  Unknown control outputs after reset
// ============================================================================
`timescale 1ns/1ps

// ============================================================================
// Top level
// ============================================================================
module acq_four_state_tb;

  localparam int RESET_CYCLES = 40;
  localparam int SETTLE_NS    = 40;
  localparam int CHECK_NS     = 600;

  logic         clk_dsp = 1'b0;
  logic         pclk    = 1'b0;
  logic         rst_dsp_n = 1'b0;
  logic         presetn   = 1'b0;
  logic [7:0]   rx_valid = '0;
  logic [255:0] rx_data [8];
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [159:0] res_data;
  logic         res_phase;
  logic [31:0]  scan_out;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // Clocks
  // pclk is offset from clk_dsp, so that the edges of the two clocks never coincide
  always #0.5 clk_dsp = ~clk_dsp;
  initial begin
    #0.37;
    forever #5 pclk = ~pclk;
  end

  initial begin
    for (int k = 0; k < 8; k++) rx_data[k] = '0;
  end

  acq_top dut (
    .rx0_valid (rx_valid[0]), .rx0_data (rx_data[0]),
    .rx1_valid (rx_valid[1]), .rx1_data (rx_data[1]),
    .rx2_valid (rx_valid[2]), .rx2_data (rx_data[2]),
    .rx3_valid (rx_valid[3]), .rx3_data (rx_data[3]),
    .rx4_valid (rx_valid[4]), .rx4_data (rx_data[4]),
    .rx5_valid (rx_valid[5]), .rx5_data (rx_data[5]),
    .rx6_valid (rx_valid[6]), .rx6_data (rx_data[6]),
    .rx7_valid (rx_valid[7]), .rx7_data (rx_data[7]),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_phase   (res_phase),
    .clk_dsp     (clk_dsp),
    .rst_dsp_n   (rst_dsp_n),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (32'd0),
    .scan_out    (scan_out),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Every output that steers a transfer is checked 100 ps after every edge of
  // either clock. res_data carries data and goes unchecked, and apb_prdata is
  // checked only while a read completes.
  logic checking = 1'b0;
  int   checks   = 0;
  int   unknowns = 0;

  // Icarus 13 takes the branch of if ($isunknown(...)) inside a task even
  // when the call returns 0, so unknowns are found by reduction instead.
  function automatic logic unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic check_outputs(input string edge_name);
    logic [3:0] control;
    control = {res_valid, res_phase, apb_pready, apb_pslverr};
    checks++;
    if (unknown({control, scan_out})) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("FAIL %0.1f ns after %s: res_valid=%b res_phase=%b apb_pready=%b apb_pslverr=%b scan_out=%h",
                 $realtime, edge_name, res_valid, res_phase, apb_pready, apb_pslverr, scan_out);
      end
    end
    if (apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite && unknown(apb_prdata)) begin
      unknowns++;
      $display("FAIL %0.1f ns after %s: apb_prdata=%h in a completed read of 0x%03h",
               $realtime, edge_name, apb_prdata, apb_paddr);
    end
  endtask

  always @(posedge clk_dsp) if (checking) #0.1 check_outputs("clk_dsp rise");
  always @(negedge clk_dsp) if (checking) #0.1 check_outputs("clk_dsp fall");
  always @(posedge pclk)    if (checking) #0.1 check_outputs("pclk rise");
  always @(negedge pclk)    if (checking) #0.1 check_outputs("pclk fall");

  // --------------------------------------------------------------------------
  // APB transfer
  // --------------------------------------------------------------------------
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_psel   <= 1'b1;
    apb_pwrite <= write;
    apb_paddr  <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------
  logic traffic = 1'b0;

  always @(posedge clk_dsp) begin
    if (traffic) begin
      for (int k = 0; k < 8; k++) begin
        rx_valid[k] <= ($urandom % 4) != 0;
        rx_data[k]  <= {8{$urandom}};
      end
      res_ready <= $urandom % 2;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_dsp);
    #0.2 rst_dsp_n = 1'b1;
    @(posedge pclk);
    #1.3 presetn = 1'b1;

    #(SETTLE_NS);
    checking = 1'b1;
    $display("four_state: checks from %0.1f ns", $realtime);

    apb_transfer(1'b0, 12'h000, 32'd0);
    apb_transfer(1'b0, 12'h004, 32'd0);
    traffic = 1'b1;
    apb_transfer(1'b1, 12'h000, 32'h0000_ff01);
    apb_transfer(1'b0, 12'h040, 32'd0);
    apb_transfer(1'b0, 12'h004, 32'd0);
    apb_transfer(1'b0, 12'h010, 32'd0);

    #(CHECK_NS);
    checking = 1'b0;
    $display("four_state: acq_top %0d checks, %0d unknown", checks, unknowns);
    $display("FOUR-STATE END");
    $finish;
  end

endmodule

// ============================================================================
// Partition
// ============================================================================
module acq_four_state_part_tb;

  localparam int RESET_CYCLES = 20;
  localparam int CHECK_CYCLES = 400;

  logic         clk_dsp    = 1'b0;
  logic         rst_n      = 1'b0;
  logic         rx_valid   = 1'b0;
  logic [255:0] rx_data    = '0;
  logic         cfg_enable = 1'b1;
  logic [7:0]   cfg_thresh = 8'd128;
  logic         cap_valid;
  logic [255:0] cap_data;
  logic         det_valid;
  logic [8:0]   det_pos;
  logic [3:0]   scan_out;

  always #0.5 clk_dsp = ~clk_dsp;

  acq_part dut (
    .clk_dsp    (clk_dsp),
    .rst_n      (rst_n),
    .rx_valid   (rx_valid),
    .rx_data    (rx_data),
    .cfg_enable (cfg_enable),
    .cfg_thresh (cfg_thresh),
    .cap_valid  (cap_valid),
    .cap_data   (cap_data),
    .det_valid  (det_valid),
    .det_pos    (det_pos),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // cap_data is data and goes unchecked. det_pos is held at 0 without a
  // detection, so it is checked too.
  logic checking = 1'b0;
  int   checks   = 0;
  int   unknowns = 0;

  // Icarus 13 takes the branch of if ($isunknown(...)) inside a task even
  // when the call returns 0, so unknowns are found by reduction instead.
  function automatic logic unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic check_outputs(input string edge_name);
    checks++;
    if (unknown({cap_valid, det_valid, det_pos, scan_out})) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("FAIL %0.1f ns after %s: cap_valid=%b det_valid=%b det_pos=%h scan_out=%h",
                 $realtime, edge_name, cap_valid, det_valid, det_pos, scan_out);
      end
    end
  endtask

  always @(posedge clk_dsp) if (checking) #0.1 check_outputs("clk_dsp rise");
  always @(negedge clk_dsp) if (checking) #0.1 check_outputs("clk_dsp fall");

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_dsp);
    #0.2 rst_n = 1'b1;

    // The partition registers rst_n once
    repeat (2) @(posedge clk_dsp);
    #0.2 checking = 1'b1;
    $display("four_state: checks from %0.1f ns", $realtime);

    repeat (CHECK_CYCLES) begin
      @(posedge clk_dsp);
      #0.2;
      rx_valid = ($urandom % 4) != 0;
      rx_data  = {8{$urandom}};
    end

    checking = 1'b0;
    $display("four_state: acq_part %0d checks, %0d unknown", checks, unknowns);
    $display("FOUR-STATE END");
    $finish;
  end

endmodule
