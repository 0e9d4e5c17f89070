# ============================================================================
# global_route_top.tcl  Top global route and its repair
# ============================================================================
# The session loads the slow corner alone, as the tree stage does, so that
# clk_div2 keeps its own corner's latency.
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
# After the corridors the overflow that is left lies at the SRAM pin edges
# of columns 3 and 4 and below the partition row, and each extra round
# took up to two minutes. The route goes on after a bounded number of
# rounds, and the detailed router clears what is left.
pin_access
global_route -verbose -allow_congestion -congestion_iterations $congestion_rounds \
  -congestion_report_file $report_dir/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
report_slack_figures 5_1_grt_unrepaired func

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# repair_design passes over nets that case analysis holds constant, and
# the functional mode holds scan_en, so its fanout to every scan flop is
# repaired with the case lifted, as at placement. Only the placement stage
# had repaired it, on estimated wires.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin_pct -cap_margin $capacitance_margin_pct
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_1_grt_congestion_design.rpt

# Setup is repaired here, on the global route's parasitics, with the clock
# network kept out of reach. R14's route, with 674 overflow left, gave
# repair_timing no first pass in 20 minutes, so R15 to R19 kept only the
# tree stage's setup repair; since R19 the route has no overflow, and it
# left the read chains from SRAM 7 at -76.4 ps, which the post-route ECO
# then failed to mend on estimates (CR-11).
protect_clock_network
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_1_grt_congestion_timing.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose
global_connect
check_supplies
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
