# ============================================================================
# settings_top.tcl  Flow settings of the top level
# ============================================================================

# Routing
set min_routing_layer  M2
set max_routing_layer  M7
set min_clock_layer    M4

# Placement
# The strip's own cell density is low (its area is mostly SRAM), so the
# target density only spreads the logic columns. At 0.55, with the read
# registers fixed above the keep-out, global placement diverged (GPL-0305).
set place_density      0.62
# Routability-driven placement diverged here (GPL-0305 after 21 rounds), so
# the top is placed for timing alone. Global placement reverts to its best
# snapshot near 20% overflow once the second timing-driven round has
# buffered; without that buffering the snapshot had 20% more wire (R13).
set place_options      {}

# Timing setup
# The reset pins have no input delay by design, and OpenSTA sees clk_dsp at
# the pclk registers through the test mux despite the case analysis, so the
# top checks loops, clocks and generated clocks here. signoff's constrained
# check covers the endpoints and inputs.
set setup_checks       {-no_clock -loops -generated_clocks}

# Scan
set scan_chain_count   32
set lockup_master      DLLx1_ASAP7_75t_L
