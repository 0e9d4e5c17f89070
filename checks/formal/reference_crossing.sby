[tasks]
proof
fault

[options]
proof: mode prove
proof: depth 4
fault: mode bmc
fault: depth 16
multiclock on

[engines]
smtbmc yices

[script]
proof: read_slang --top reference_crossing_check acq_clk_gate.sv acq_sync.sv acq_apb.sv acq_fine_fetch.sv acq_fine_mac.sv acq_fine_select.sv acq_fine.sv reference_crossing.sv
fault: read_slang -D FREE_ENABLE --top reference_crossing_check acq_clk_gate.sv acq_sync.sv acq_apb.sv acq_fine_fetch.sv acq_fine_mac.sv acq_fine_select.sv acq_fine.sv reference_crossing.sv
prep -top reference_crossing_check

[files]
reference_crossing.sv
../../rtl/acq_clk_gate.sv
../../rtl/acq_sync.sv
../../rtl/acq_apb.sv
../../rtl/acq_fine_fetch.sv
../../rtl/acq_fine_mac.sv
../../rtl/acq_fine_select.sv
../../rtl/acq_fine.sv
