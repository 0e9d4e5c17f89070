# ============================================================================
# final_timing.tcl  Extracted timing of the final database, one mode and corner
# ============================================================================
# One corner a session, as sign-off times it. With SS and FF loaded in one
# session, a generated clock's latency mixes the two corners: on R24 the
# two-corner report read setup -35.7 ps at SS and hold -113.4 ps at FF, where
# sign-off, one corner at a time, read +22.7 ps and +3.6 ps. FINAL_MODE is
# func or shift; the reports are named 6_final_<corner>_<mode>_*.
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/stage_reports.tcl
suppress_message STA 1111

if {[llength $corners] != 1} {
  error "final_timing: one corner a session, not $corners"
}
set corner [lindex $corners 0]
set mode $::env(FINAL_MODE)
if {$mode ni {func shift}} {
  error "final_timing: mode $mode is not func or shift"
}

read_db $build_dir/6_final.odb
read_spef -corner $corner $build_dir/6_final.spef
set ::clock_tree_built 1
read_constraints [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
set_propagated_clock [all_clocks]

report_slack_figures 6_final_$corner $mode
if {$mode eq "func"} {
  report_clock_figures 6_final_$corner
}
