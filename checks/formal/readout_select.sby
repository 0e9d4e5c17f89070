[tasks]
proof
fault

[options]
mode prove
depth 6

[engines]
smtbmc yices

[script]
proof: read_slang --top readout_select_check cells.sv acq_clk_gate.sv acq_clk_mux.sv acq_clock.sv acq_readout.sv readout_select.sv
fault: read_slang -D FREE_PHASE --top readout_select_check cells.sv acq_clk_gate.sv acq_clk_mux.sv acq_clock.sv acq_readout.sv readout_select.sv
prep -top readout_select_check

[files]
cells.sv
readout_select.sv
../../rtl/acq_clk_gate.sv
../../rtl/acq_clk_mux.sv
../../rtl/acq_clock.sv
../../rtl/acq_readout.sv
