# ============================================================================
# floorplan.tcl  Netlist to floorplan with pins, taps and scan flops
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $::env(SYNTH_NETLIST)
link_design $level
read_constraints $::env(SDC_FUNC)
apply_dont_use
apply_parasitics

# ----------------------------------------------------------------------------
# Outline, rows, tracks, pins, blockages and taps of the level
# ----------------------------------------------------------------------------
source $flow_dir/floorplan_$level_tag.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source $flow_dir/scan_swap.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set unplaced_pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    puts "unplaced pin: [$bterm getName]"
    incr unplaced_pins
  }
}
if {$unplaced_pins} {
  error "$unplaced_pins pins have no place"
}

report_stage 2_1_floorplan
write_db $build_dir/2_1_floorplan.odb
