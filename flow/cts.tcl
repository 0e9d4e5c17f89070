# ============================================================================
# cts.tcl  Clock tree and functional repair at SS and FF
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/stage_reports.tcl
source $flow_dir/cts_$level_tag.tcl
suppress_message STA 1111

read_db $build_dir/3_place.odb
read_constraints $::env(SDC_FUNC)
apply_dont_use
apply_parasitics
apply_routing_layers

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own, so that the top sees one
# known load and driver. buffer_ports passes over scan_en while case
# analysis holds it, so the case is lifted for this step.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set_case_analysis 0 [get_ports scan_en]

# The output buffers drive the capture bus along the south edge. Packed into
# the first rows they overload those rows' rails (0.9% static drop against
# the partition's 0.8%), so each keeps free sites beside it and the group
# spreads over several rows.
set output_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend output_buffers [get_cells [[$iterm getInst] getName]]
    }
  }
}
set_placement_padding -instances $output_buffers -left 4 -right 4
detailed_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
repair_clock_inverters
clock_tree_synthesis \
  -root_buf                     $clock_root_buffer \
  -buf_list                     $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size         $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_um \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets after the tree
# ----------------------------------------------------------------------------
# The budgets count from the mean arrival at the flops, which exists only
# now, so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slack_figures 4_1_cts_unrepaired func

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_slack_figures 4_1_cts func
report_clock_figures 4_cts
report_stage 4_1_cts
write_db $build_dir/4_1_cts.odb
