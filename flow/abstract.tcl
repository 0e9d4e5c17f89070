# ============================================================================
# abstract.tcl  Partition LEF abstract and Liberty view of one corner
# ============================================================================
# One corner a session: with several corners loaded, the fast view takes the
# slow corner's clock-to-output and hides hold misses at the top. Sign-off
# also wants the typical view of a hardened block.
set corner    [string toupper $::env(CORNER)]
set tag       [string tolower $corner]
set view_dir  $::env(VIEW_DIR)
set lib_dir   $::env(LIB_DIR)
set platform  $::env(FLOW_HOME)/platforms/asap7
file mkdir $view_dir
set_thread_count $::env(THREADS)

if {$corner ni {SS TT FF}} {
  error "abstract: CORNER must be SS, TT or FF, not $corner"
}

# ----------------------------------------------------------------------------
# Database and views
# ----------------------------------------------------------------------------
read_db $::env(PART_DB)
# The flow unpacks the slow and fast libraries. The typical ones are read
# from the kit as they are shipped.
proc read_kit_liberty {name} {
  foreach path [list $::lib_dir/$name $::platform/lib/NLDM/$name $::platform/lib/NLDM/$name.gz] {
    if {[file exists $path]} {
      read_liberty $path
      return
    }
  }
  error "abstract: no Liberty file $name"
}
foreach vt {LVT RVT SLVT} {
  read_kit_liberty asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib
  read_kit_liberty asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib
  read_kit_liberty asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib
  read_kit_liberty asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib
  read_kit_liberty asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# write_timing_model adds the input driving cell's delay to every arc, so the
# SDC is read with set_driving_cell ignored. The top's own buffers drive
# these pins.
rename ::set_driving_cell ::abstract_set_driving_cell
proc ::set_driving_cell {args} {}
try {
  read_sdc $::env(SDC_FUNC)
} finally {
  rename ::set_driving_cell ""
  rename ::abstract_set_driving_cell ::set_driving_cell
}

# ----------------------------------------------------------------------------
# Clocks and parasitics
# ----------------------------------------------------------------------------
# Before the tree, the clock port drives every register directly and the
# clock stays ideal. After it, the view carries the tree's latency.
set block     [ord::get_db_block]
set registers [llength [all_registers -clock_pins]]
set direct    [llength [[[$block findBTerm clk_dsp] getNet] getITerms]]
set tree_built [expr {$direct < $registers / 2}]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The timer reads an extraction only from a SPEF. Without the read, the
# views written up to R25 had no wire on any net (32,932 drivers
# unannotated): at FF the clock path inside the partition came out 73 to
# 79 ps against 103 to 122 ps with the wires, and hold on inputs from top
# registers read 8 to 48 ps better than flat timing (CR-10).
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $view_dir/acq_part_$tag.spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name acq_part_$tag -cell_name acq_part \
  $view_dir/acq_part_$tag.lib
write_abstract_lef -bloat_occupied_layers $view_dir/acq_part.lef

set handle [open $view_dir/acq_part_$tag.source w]
puts $handle [format "%-14s %s" database $::env(PART_DB)]
puts $handle [format "%-14s %s" constraints $::env(SDC_FUNC)]
puts $handle [format "%-14s %s" clock [expr {$tree_built ? "propagated" : "ideal"}]]
puts $handle [format "%-14s %s" parasitics [expr {$routed ? "extracted" : "placement estimate"}]]
close $handle
