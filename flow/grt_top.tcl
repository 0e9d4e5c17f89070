# ============================================================================
# grt_top.tcl  Global route settings of the top level
# ============================================================================

# Share of each layer's tracks held back from the global router. The upper
# layers carry the read and capture buses over the SRAMs, so they keep less
# in reserve than in the partition.
set layer_adjustments {
  M2 0.45
  M3 0.30
  M4 0.20
  M5 0.10
  M6 0.10
  M7 0.10
}

# Repair
set route_setup_margin 5

# Slew and capacitance repaired inside their limits, as in the partition
set slew_margin_pct        20
set capacitance_margin_pct 10
