# ============================================================================
# grt_part.tcl  Global route settings of the partition
# ============================================================================

# Share of each layer's tracks held back from the global router. M2 carries
# most pin access, so it keeps the most room for the detailed router.
set layer_adjustments {
  M2 0.45
  M3 0.30
  M4 0.20
  M5 0.15
  M6 0.15
}

# Repair
# Legalizing the repaired cells costs a few ps of setup, so the repair at
# this stage aims that much above zero.
set route_setup_margin 5

# Extracted wires load the drivers more than the global route estimate, so
# slew and capacitance are repaired this far inside their limits (a 58-load
# select net rose from 323 to 358 ps against 320 after extraction).
set slew_margin_pct        20
set capacitance_margin_pct 10
