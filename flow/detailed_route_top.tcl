# ============================================================================
# detailed_route_top.tcl  Top detailed route, kept with its violations
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
suppress_message STA 1111

read_db $build_dir/5_1_grt.odb
apply_routing_layers
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global route"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Two rounds only (0 and 1): on the overflowing route the first round alone
# takes about 25 minutes on 8 threads, and the first pass is kept for
# sign-off to judge.
detailed_route \
  -droute_end_iter      1 \
  -output_drc           $report_dir/5_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose              1
set violations [drt::detailed_route_num_drvs]

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
check_antennas -report_file $report_dir/5_2_route_antennas.txt
set antenna_violations [ant::antenna_violation_count]

set handle [open $report_dir/5_2_route_summary.txt w]
puts $handle [format "%-22s %8d" drc_violations $violations]
puts $handle [format "%-22s %8d" antenna_violations $antenna_violations]
close $handle
report_stage 5_2_route_cells

# The top's first pass goes on to the GDS and the sign-off run with any
# violations left, so that they are counted there. The count stays in the
# summary above.
if {$violations} {
  puts "detailed route: $violations violations are left"
}
write_db $build_dir/5_2_route.odb
