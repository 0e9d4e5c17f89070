# ============================================================================
# settings_top.tcl  Flow settings of the top level
# ============================================================================

# Routing
set min_routing_layer  M2
set max_routing_layer  M7
set min_clock_layer    M4

# Placement
# The strip's own cell density is low (its area is mostly SRAM), so the
# target density only spreads the logic columns.
set place_density      0.55

# Scan
set scan_chain_count   32
set lockup_master      DLLx1_ASAP7_75t_L
