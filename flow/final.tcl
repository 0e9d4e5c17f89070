# ============================================================================
# final.tcl  Fill, final database, netlist and extracted timing
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/stage_reports.tcl
suppress_message STA 1111

read_db $::env(FINAL_INPUT)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers in each Vt, since a gap takes the implant of its
# neighbours. Decap cells placed after routing can break spacing to the
# wires already on M1 and M2.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies
check_macros

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------
# Both are written before extraction, which drops the router's patches.
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_antennas -report_file $report_dir/6_final_antennas.txt
set antenna_violations [ant::antenna_violation_count]
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}

# ----------------------------------------------------------------------------
# Extraction, hold-fix cells and electrical checks
# ----------------------------------------------------------------------------
# Each corner reads the SPEF on its own. One read for both left the fast
# corner's hold a few ps off sign-off's figure. Slack and clock figures come
# from flow/final_timing.tcl, one mode and corner a session, since a
# generated clock's latency mixes the corners loaded together.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

report_hold_fix 6_final
report_stage 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.txt
set handle [open $report_dir/6_final_checks.txt w]
puts $handle [format "%-22s %8d" antenna_violations $antenna_violations]
puts $handle [format "%-22s %8d" unrouted_nets $unrouted]
puts $handle [format "%-22s %8d" slew_violations [sta::max_slew_violation_count]]
puts $handle [format "%-22s %8d" capacitance_violations [sta::max_capacitance_violation_count]]
puts $handle [format "%-22s %8d" fanout_violations [sta::max_fanout_violation_count]]
close $handle

if {$unrouted} {
  error "$unrouted signal nets have no wire"
}
