# ============================================================================
# final_shift.tcl  Extracted timing of the scan shift mode
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/stage_reports.tcl
suppress_message STA 1111

read_db $build_dir/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
report_slack_figures 6_final shift
