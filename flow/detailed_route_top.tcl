# ============================================================================
# detailed_route_top.tcl  Top detailed route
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
# The router stops after a bounded number of rounds, so that a route that
# does not converge still gives a database whose violations sign-off counts.
# Each round writes its violations, to map where they lie.
set route_rounds 10
detailed_route \
  -output_drc           $report_dir/5_2_route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter      $route_rounds \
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

# Any violations left go on to the GDS and the sign-off run, so that they
# are counted there. The count stays in the summary above.
if {$violations} {
  puts "detailed route: $violations violations are left"
}
write_db $build_dir/5_2_route.odb
