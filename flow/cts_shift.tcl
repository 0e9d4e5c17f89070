# ============================================================================
# cts_shift.tcl  Hold repair of the scan shift mode after the tree
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/stage_reports.tcl
source $flow_dir/cts_$level_tag.tcl
suppress_message STA 1111

read_db $build_dir/4_1_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
apply_dont_use
apply_parasitics
apply_routing_layers

# ----------------------------------------------------------------------------
# Shift repair
# ----------------------------------------------------------------------------
# Scan enable is free here, so the SI paths of every chain are timed. Their
# hold repair must not disturb the functional setup repair, so setup is
# only guarded, never repaired, at the shift period.
estimate_parasitics -placement
report_slack_figures 4_2_cts_unrepaired shift
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_slack_figures 4_cts shift
report_hold_fix 4_cts
report_stage 4_cts
write_db $build_dir/4_cts.odb
