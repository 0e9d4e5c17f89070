# ============================================================================
# place.tcl  Global placement, scan chains, repair and legal placement
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/2_2_pdn.odb
read_constraints $::env(SDC_FUNC)
apply_dont_use
apply_parasitics
apply_routing_layers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -density $place_density -timing_driven {*}$place_options

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
if {[file exists $flow_dir/scan_stitch_$level_tag.tcl]} {
  source $flow_dir/scan_stitch_$level_tag.tcl
} else {
  source $flow_dir/scan_stitch.tcl
}
global_placement -density $place_density -incremental

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement

# Buffer trees that the level builds itself
if {[file exists $flow_dir/scan_enable_$level_tag.tcl]} {
  source $flow_dir/scan_enable_$level_tag.tcl
}

# repair_design passes over nets that case analysis holds constant. The
# functional SDC holds scan_en low, so its fanout to every scan flop is
# repaired with the case lifted, and the case is set again after.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
check_supplies
check_macros

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/3_place_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/3_place_hold.txt
report_tns -digits 1 > $report_dir/3_place_slack.txt
report_wns -digits 1 >> $report_dir/3_place_slack.txt
report_worst_slack -max -digits 1 >> $report_dir/3_place_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_electrical.txt
set handle [open $report_dir/3_place_electrical.txt a]
puts $handle [format "%-22s %6d" slew_violations [sta::max_slew_violation_count]]
puts $handle [format "%-22s %6d" capacitance_violations [sta::max_capacitance_violation_count]]
puts $handle [format "%-22s %6d" fanout_violations [sta::max_fanout_violation_count]]
close $handle

if {![check_setup -verbose {*}$setup_checks]} {
  error "timing setup is incomplete (unconstrained endpoints, missing delays or loops)"
}
report_stage 3_place
write_db $build_dir/3_place.odb
