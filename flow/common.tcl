# ============================================================================
# common.tcl  Kit views, corners and session settings
# ============================================================================
set level      $::env(LEVEL)
set level_tag  [regsub {^acq_} $level {}]
set flow_dir   [file dirname [info script]]
set build_dir  $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
set platform   $::env(FLOW_HOME)/platforms/asap7
set lib_dir    $::env(LIB_DIR)
file mkdir $report_dir

set_thread_count $::env(THREADS)
source $flow_dir/settings_$level_tag.tcl

# ----------------------------------------------------------------------------
# Technology and cell views
# ----------------------------------------------------------------------------
# Read once, at the floorplan. Later stages take them from the database.
proc read_views {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The kit's Liberty has timing groups on output pins, which STA warns of
# once per group.
suppress_message STA 1212

# SS (0.63 V, 100 C) is the setup corner, FF the hold corner. Each level may
# add its own views per corner through EXTRA_LIBS_SS and EXTRA_LIBS_FF.
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  if {[info exists ::env(EXTRA_LIBS_$tag)]} {
    foreach lib $::env(EXTRA_LIBS_$tag) {
      read_liberty -corner $corner $lib
    }
  }
}

# ----------------------------------------------------------------------------
# Cell use
# ----------------------------------------------------------------------------
# The xp and x1p cells crowd the pin tracks, DFFHQx4 has no scan twin and
# the ICG and scan cells are placed only on purpose.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
proc apply_dont_use {} {
  foreach pattern $::dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Read an SDC and stop on any name that matches nothing. The queries only
# warn of such a name through sta_warn, so the warnings are collected here.
proc read_constraints {sdc} {
  set ::unmatched_names {}
  rename ::sta::sta_warn ::sta::sta_warn_only
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      lappend ::unmatched_names $message
    }
    ::sta::sta_warn_only $id $message
  }
  try {
    read_sdc $sdc
  } finally {
    rename ::sta::sta_warn ""
    rename ::sta::sta_warn_only ::sta::sta_warn
  }
  if {[llength $::unmatched_names]} {
    error "$sdc names what does not exist: [join $::unmatched_names {, }]"
  }
}

# ----------------------------------------------------------------------------
# Parasitic estimates
# ----------------------------------------------------------------------------
# The platform's clock wire figure is an average of M1 to M7. The tree runs
# on M5 and M6 here, so take M5's resistance. A level may set
# signal_cap_scale in its settings: the signal wire capacitance of M2 to M7
# and of the placement estimate is then scaled by it, with resistance and
# the clock wire figure as they are.
proc apply_parasitics {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[info exists ::signal_cap_scale] && $::signal_cap_scale != 1.0} {
    scale_signal_capacitance $::signal_cap_scale
  }
}

# The platform's figures are read from its setRC.tcl, so that only the
# scale is the level's own.
proc scale_signal_capacitance {scale} {
  set handle [open $::platform/setRC.tcl]
  set text [read $handle]
  close $handle
  set layers {}
  foreach {match layer resistance capacitance} [regexp -all -inline -line \
      {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $text] {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    lappend layers $layer
  }
  if {[lsort $layers] ne {M2 M3 M4 M5 M6 M7}} {
    error "apply_parasitics: setRC.tcl gave the layers {$layers}, not M2 to M7"
  }
  if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text \
      match resistance capacitance]} {
    error "apply_parasitics: setRC.tcl has no signal wire figure"
  }
  set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  puts [format "apply_parasitics: signal wire capacitance of %s and the placement estimate x %.2f" \
    [join $layers ,] $scale]
}

# Routing layers of the level
proc apply_routing_layers {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
                     -clock  $::min_clock_layer-$::max_routing_layer
}

# ----------------------------------------------------------------------------
# Database checks
# ----------------------------------------------------------------------------
# Every supply pin of every instance on a supply net of its kind, and both
# supply nets brought out as block pins.
proc check_supplies {} {
  set block [ord::get_db_block]
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {$open_pins < 20} {
          puts "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open_pins
      }
    }
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      error "supply net $name has no block pin"
    }
  }
  if {$open_pins} {
    error "$open_pins supply pins are unconnected"
  }
}

# Every macro placed and fixed inside the core, on the manufacturing grid,
# in a legal orientation and clear of the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set core  [$block getCoreArea]
  set faults 0
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      puts "macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name leaves the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      puts "macro $name is turned ([$inst getOrient])"
      incr faults
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "macros [$first getName] and [$second getName] overlap"
        incr faults
      }
    }
  }
  if {$faults} {
    error "$faults macro faults"
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc report_stage {stage} {
  set handle [open $::report_dir/${stage}_summary.txt w]
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set cell_area 0.0
  set cells 0
  set slvt 0
  set taps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set type [$master getType]
    if {$type in {CORE_SPACER}} {
      continue
    }
    if {[string match DECAP* [$master getName]]} {
      continue
    }
    if {$type eq "CORE_WELLTAP"} {
      incr taps
    } else {
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
    set cell_area [expr {$cell_area + $area}]
  }
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  puts $handle [format "%-22s %12d" cells $cells]
  puts $handle [format "%-22s %12d" taps $taps]
  puts $handle [format "%-22s %12.1f" cell_area_um2 $cell_area]
  puts $handle [format "%-22s %12.1f" core_area_um2 $core_area]
  if {$core_area > 0} {
    puts $handle [format "%-22s %12.2f" utilization_pct [expr {100.0 * $cell_area / $core_area}]]
  }
  if {$cells > 0} {
    puts $handle [format "%-22s %12.2f" slvt_pct [expr {100.0 * $slvt / $cells}]]
  }
  close $handle
}
