# ============================================================================
# eco_route.tcl  Detailed route and checks after a change to the routed top
# ============================================================================
# Used by the stages that change the routed top after the ECO: the clock
# sinks' moves and the slew repair. The caller has ended its incremental
# global route. The router works on the nets left without a wire; every
# signal net must have one afterwards, the placement must be legal and the
# supplies connected before the database is written. Returns the router's
# count of violations.
proc detail_route_and_write {stage db} {
  detailed_route \
    -output_drc      $::report_dir/${stage}_drc.rpt \
    -droute_end_iter 10 \
    -verbose         1
  set violations [drt::detailed_route_num_drvs]
  set unrouted [unrouted_nets]
  if {$unrouted} {
    error "$stage: $unrouted signal nets have no wire after the detailed route"
  }
  check_placement -verbose
  global_connect
  check_supplies
  write_db $db
  return $violations
}
