# ============================================================================
# pdn.tcl  Power grid of one level
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/2_1_floorplan.odb

source $flow_dir/pdn_$level_tag.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_stage 2_2_pdn
write_db $build_dir/2_2_pdn.odb
