# ============================================================================
# grt_top.tcl  Global route settings of the top level
# ============================================================================

# Share of each layer's tracks held back from the global router. The top
# is short of horizontal tracks only around the keep-out, so it keeps far
# less in reserve than the partition. M2 still keeps room for pin access.
set layer_adjustments {
  M2 0.25
  M3 0.05
  M4 0.05
  M5 0.05
  M6 0.05
  M7 0.05
}
set congestion_rounds 25

# Electrical repair, with the partition's margins
set slew_margin_pct        20
set capacitance_margin_pct 10
