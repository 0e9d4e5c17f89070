// ============================================================================
// acq_scan_shift_tb.sv  Shift through every scan chain of a netlist
// ============================================================================
`timescale 1ns/1ps

// ============================================================================
// Sequential cells with a clock-to-output delay
// ============================================================================
// The kit's models switch in zero time, so a flop behind a deeper branch of
// the clock tree would take its neighbour's new value. checks/scan_shift.py
// points the netlist's sequential cells at these wrappers, which add 50 ps.
module SDFHx1_delayed (output QN, input D, SE, SI, CLK);
  wire qn_cell;
  SDFHx1_ASAP7_75t_R u_cell (.QN(qn_cell), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = qn_cell;
endmodule

module DLLx1_delayed (output Q, input D, CLK);
  wire q_cell;
  DLLx1_ASAP7_75t_R u_cell (.Q(q_cell), .D(D), .CLK(CLK));
  assign #0.05 Q = q_cell;
endmodule

// ============================================================================
// Bench
// ============================================================================
module acq_scan_shift_tb;

  localparam real PERIOD_NS = 10.0;

  // CHAINS, STAGES_MAX, PROBES and CYCLES, written by checks/scan_shift.py
  `include "scan_shift_chains.svh"

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int stages [CHAINS];
  bit inverts [CHAINS];
  int probe_chain [PROBES];
  int probe_stage [PROBES];
  bit probe_inverts [PROBES];
  string probe_name [PROBES];
  bit pattern [CHAINS][CYCLES];

`ifdef ACQ_TOP
  acq_top dut (
    .rx0_valid (1'b0), .rx0_data ('0),
    .rx1_valid (1'b0), .rx1_data ('0),
    .rx2_valid (1'b0), .rx2_data ('0),
    .rx3_valid (1'b0), .rx3_data ('0),
    .rx4_valid (1'b0), .rx4_data ('0),
    .rx5_valid (1'b0), .rx5_data ('0),
    .rx6_valid (1'b0), .rx6_data ('0),
    .rx7_valid (1'b0), .rx7_data ('0),
    .res_valid   (),
    .res_ready   (1'b0),
    .res_data    (),
    .res_phase   (),
    .clk_dsp     (clk),
    .rst_dsp_n   (1'b0),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .pclk        (1'b0),
    .presetn     (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr ()
  );
`else
  acq_part dut (
    .clk_dsp    (clk),
    .rst_n      (1'b0),
    .rx_valid   (1'b0),
    .rx_data    ('0),
    .cfg_enable (1'b0),
    .cfg_thresh ('0),
    .cap_valid  (),
    .cap_data   (),
    .det_valid  (),
    .det_pos    (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // probe wires and load_chains(), written by checks/scan_shift.py
  `include "scan_shift_probes.svh"

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int compared [CHAINS];
  int mismatches [CHAINS];

  task automatic check_outputs(input int cycle);
    for (int c = 0; c < CHAINS; c++) begin
      if (cycle >= stages[c] - 1) begin
        logic expected;
        expected = pattern[c][cycle - stages[c] + 1] ^ inverts[c];
        compared[c]++;
        if (scan_out[c] !== expected) begin
          mismatches[c]++;
          if (mismatches[c] <= 5) begin
            $display("FAIL chain %0d cycle %0d: scan_out=%b, expected %b", c, cycle, scan_out[c], expected);
          end
        end
      end
    end
  endtask

  task automatic check_probes(input int cycle);
    int wrong;
    wrong = 0;
    for (int i = 0; i < PROBES; i++) begin
      logic expected;
      expected = pattern[probe_chain[i]][cycle - probe_stage[i]] ^ probe_inverts[i];
      if (probe[i] !== expected) begin
        wrong++;
        if (wrong <= 10) begin
          $display("FAIL chain %0d stage %0d (%s) holds %b, expected %b",
                   probe_chain[i], probe_stage[i], probe_name[i], probe[i], expected);
        end
      end
    end
    $display("scan_shift: probes %0d checked %0d wrong", PROBES, wrong);
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // Inputs change and outputs are sampled while the clock is low, when every
  // lockup latch is open.
  initial begin
    load_chains();
    for (int c = 0; c < CHAINS; c++) begin
      compared[c]   = 0;
      mismatches[c] = 0;
      for (int k = 0; k < CYCLES; k++) begin
        pattern[c][k] = $urandom % 2;
      end
    end

    for (int k = 0; k < CYCLES; k++) begin
      if (k % 256 == 0) begin
        $display("scan_shift: cycle %0d of %0d", k, CYCLES);
        $fflush();
      end
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[c][k];
      end
      #(PERIOD_NS / 4) clk = 1'b1;
      #(PERIOD_NS / 4) clk = 1'b0;
      #(PERIOD_NS / 4) check_outputs(k);
      if (k == CYCLES - 1) begin
        check_probes(k);
      end
      #(PERIOD_NS / 4);
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("scan_shift: chain %0d stages %0d compared %0d mismatches %0d",
               c, stages[c], compared[c], mismatches[c]);
    end
    $display("SCAN-SHIFT END");
    $finish;
  end

endmodule
