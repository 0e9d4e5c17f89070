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

# The post-route ECO repairs slew on the extraction, and on a routed
# database repair_design has no parasitics for the nets that it makes
# (EST-0027), so it sizes their buffers for no wire. With the 20% margin,
# R24's second session found 156 nets where the extraction had 5 slew
# misses, and inserted 129 buffers: setup went from -3.5 to -30.3 ps and the
# slew misses from 5 to 16, among them a BUFx2 66 um from its load across
# SRAM 4 that sign-off still found (0.443 ns against 0.32). The ECO repairs
# only the nets that the extraction finds over the limit.
set eco_slew_margin_pct 0

# Setup repair
# After global route, setup is repaired this far above zero: in R19 the
# worst path lost 34 ps from the global route estimate (-76.4 ps) to the
# extracted detailed route (-110.5 ps). The post-route ECO aims a little
# above zero, since the nets that it changes are timed on estimates until
# its own extraction.
set route_setup_margin 30
set eco_setup_margin   10

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# protect_clock_network is in flow/clock_protect.tcl, which the tree stage
# and the hold sessions also call.
source [file join [file dirname [info script]] clock_protect.tcl]
