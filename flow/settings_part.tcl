# ============================================================================
# settings_part.tcl  Flow settings of the subcarrier partition
# ============================================================================

# Routing
set min_routing_layer  M2
set max_routing_layer  M6
set min_clock_layer    M4

# Placement
set place_density      0.62
set place_options      {-routability_driven}

# Timing setup: every category of check_setup must be clean
set setup_checks       {}

# Scan
set scan_chain_count   4
# The partition has no synchronizer, so no flop is barred from a chain end.
set scan_chain_end_exclude {}
