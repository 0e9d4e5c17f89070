# ============================================================================
# settings_top.tcl  Flow settings of the top level
# ============================================================================

# Routing
set min_routing_layer  M2
set max_routing_layer  M7
set min_clock_layer    M4

# Placement
# Global placement diverged near 20% overflow in every run up to R14, just
# after its second timing-driven round, and kept a snapshot with the centre
# above the keep-out packed full. With that round moved to 35% overflow and
# bins of 1.8 x 1.0 um it converged to 10% (trials on R14's floorplan), and a
# density of 0.55 then gave the space above the keep-out 0.58 against 0.64.
set place_density      0.55
set place_options      {-timing_driven_net_reweight_overflow {64 35} -bin_grid_count 256}

# Parasitic estimates
# On R23's routed top, extraction gave the signal nets of 5 fF and more
# 7 to 15% more wire capacitance than the global-route estimate and 21 to
# 27% more wire delay, where clock nets from 5 fF up matched within 6%.
# Setup at SS read +31.7 ps on the estimate and -45.0 ps (TNS -515.6 ps)
# on the extraction, with the same worst endpoints. With the signal
# capacitance scaled by 1.2, the estimate on the same database read
# -43.3 ps (TNS -387.4 ps); the extracted wire delay was then 1.01 to 1.12
# times the estimate on signal nets and 0.86 to 0.90 times it on clock nets
# of 5 fF and more, since the global-route estimate scales every net on the
# layers. The repairs before detailed route then work on about the routed
# figure. make rc-correlation gives these figures.
set signal_cap_scale   1.2

# Timing setup
# The reset pins have no input delay by design, and OpenSTA sees clk_dsp at
# the pclk registers through the test mux despite the case analysis, so the
# top checks loops, clocks and generated clocks here. signoff's constrained
# check covers the endpoints and inputs.
set setup_checks       {-no_clock -loops -generated_clocks}

# Scan
set scan_chain_count   32
set lockup_master      DLLx1_ASAP7_75t_L
