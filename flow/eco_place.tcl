# ============================================================================
# eco_place.tcl  Legalization of the cells that an ECO adds or resizes
# ============================================================================
# Used by the stages that add cells to the routed top: the clock slew
# repeaters and the slew repair. The other cells are locked, so that only
# the cells given move; each keeps its own status afterwards.
proc legalize_new_cells {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
