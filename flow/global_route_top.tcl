# ============================================================================
# global_route_top.tcl  Top global route and setup repair
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/stage_reports.tcl
source $flow_dir/cts_$level_tag.tcl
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
pin_access
# A route that still overflows stops the flow, with the congestion map kept
# for the viewer.
if {[catch {global_route -verbose -congestion_report_file $report_dir/5_1_grt_congestion.rpt} message]} {
  write_db $build_dir/5_1_grt_failed.odb
  error "global route did not converge: $message"
}

# ----------------------------------------------------------------------------
# Repair on global route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_slack_figures 5_1_grt_unrepaired func

repair_design -slew_margin $slew_margin_pct -cap_margin $capacitance_margin_pct
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_design.rpt

# Hold follows in flow/hold_top.tcl, one corner a session.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_timing.rpt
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
