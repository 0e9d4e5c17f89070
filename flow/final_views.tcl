# ============================================================================
# final_views.tcl  LEF abstract and Liberty view of one corner
# ============================================================================
# One corner a session: with several corners loaded, the fast view takes the
# slow corner's clock-to-output and hides hold misses in the block above.
source [file join [file dirname [info script]] common.tcl]

if {[llength $corners] != 1} {
  error "final_views: one corner a session, not $corners"
}
set corner   [lindex $corners 0]
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

read_db $::env(VIEW_DB)

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# write_timing_model adds the input driving cell's delay to every arc, so the
# SDC is read with set_driving_cell ignored. The driver in the block above
# is timed by its own view.
set ::clock_tree_built 1
rename ::set_driving_cell ::final_views_set_driving_cell
proc ::set_driving_cell {args} {}
try {
  read_constraints $::env(SDC_FUNC)
} finally {
  rename ::set_driving_cell ""
  rename ::final_views_set_driving_cell ::set_driving_cell
}

# The extraction is read after the SDC, since a load set after it is timed
# without the net's wire.
read_spef -corner $corner $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# write_timing_model gives arcs only against clocks on ports, so the top's
# result port on clk_div2 would have none. Each generated clock is deleted,
# and its registers then take the master clock through the divider's gate,
# which gives their ports arcs against clk_dsp at the same latency.
foreach clock [all_clocks] {
  if {[$clock is_generated]} {
    delete_generated_clock $clock
  }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name ${level}_$corner -cell_name $level \
  $view_dir/${level}_$corner.lib
write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef

set handle [open $view_dir/${level}_$corner.source w]
puts $handle [format "%-14s %s" database $::env(VIEW_DB)]
puts $handle [format "%-14s %s" parasitics $::env(VIEW_SPEF)]
puts $handle [format "%-14s %s" constraints $::env(SDC_FUNC)]
set tag [string toupper $corner]
if {[info exists ::env(EXTRA_LIBS_$tag)]} {
  foreach lib $::env(EXTRA_LIBS_$tag) {
    puts $handle [format "%-14s %s" macro_view $lib]
  }
}
close $handle
