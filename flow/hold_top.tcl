# ============================================================================
# hold_top.tcl  Top hold repair, one corner a session
# ============================================================================
# With both corners loaded, clk_div2 takes the slow corner's latency up to
# its clock gate at the fast corner too. The fast corner's hold then shows
# misses of up to 200 ps that do not exist, and repairing them took 8,600
# buffers. Each corner is therefore repaired alone, as sign-off times it.
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/stage_reports.tcl
source $flow_dir/cts_top.tcl
source $flow_dir/clock_protect.tcl
suppress_message STA 1111

# The mode is func or shift. In shift every flop is on clk_dsp, so the
# configuration and held-result crossings are timed for hold; their repair
# only guards setup, at the shift period.
set stage  $::env(HOLD_STAGE)
set mode   [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : "func"}]
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "hold_top: one corner a session, not $corners"
}
if {$mode ni {func shift}} {
  error "hold_top: mode $mode is not func or shift"
}
set name [expr {$mode eq "func" ? "${stage}_hold_${corner}" : "${stage}_shift_hold_${corner}"}]

read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_constraints [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
set_propagated_clock [all_clocks]
apply_dont_use
apply_parasitics
apply_routing_layers
protect_clock_network

set routed [grt::have_routes]
if {$routed} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_slack_figures ${name}_unrepaired $mode

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
  repair_timing -hold -hold_margin $hold_margin
} else {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
}
if {$routed} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $report_dir/${name}_congestion.rpt
} else {
  detailed_placement
}
check_placement -verbose
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
if {$routed} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_slack_figures $name $mode
write_db $build_dir/$stage.odb
