// ============================================================================
// cells.sv  Empty kit cells for the formal harnesses
// ============================================================================
// The clock gate and the clock mux cells carry only clocks, which the
// proofs do not use.

(* blackbox *)
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule

(* blackbox *)
module AO22x2_ASAP7_75t_L (input A1, input A2, input B1, input B2, output Y);
endmodule
