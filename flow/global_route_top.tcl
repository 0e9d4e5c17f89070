# ============================================================================
# global_route_top.tcl  Top global route
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/stage_reports.tcl
source $flow_dir/grt_$level_tag.tcl
suppress_message STA 1111

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
apply_dont_use
apply_parasitics
apply_routing_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The tree's root nets carry a double-spacing rule. Under congestion the
# router drops it one net at a time and starts its rounds again, 18 minutes
# each, so the rule is taken off beforehand.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
pin_access
# The top's first pass goes on with the overflow that is left after a
# bounded number of rounds, around the keep-out and the centre above it. The
# detailed router and sign-off then count what it could not clear.
global_route -verbose -allow_congestion -congestion_iterations $congestion_rounds \
  -congestion_report_file $report_dir/5_1_grt_congestion.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# No repair follows at this stage. On the overflowing route repair_design
# had made no step after 12 minutes, so the top keeps the repair of its
# placement and clock tree stages.
check_placement -verbose
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
check_antennas -report_file $report_dir/5_1_grt_antennas.txt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_slack_figures 5_1_grt func
report_clock_figures 5_1_grt
report_stage 5_1_grt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_1_grt_electrical.txt
write_db $build_dir/5_1_grt.odb
