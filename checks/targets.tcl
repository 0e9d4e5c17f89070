# ============================================================================
# targets.tcl  Utilization, channels, keep-out, Vt mix and hold-fix shares
# ============================================================================
# Run as: openroad -exit checks/targets.tcl, with the environment of
# flow/common.tcl (LEVEL, LIB_DIR, CORNERS, EXTRA_LIBS_*, SDC_FUNC) and
# TARGETS_DB naming the database. TARGETS_FAULT names a fault to plant in the
# loaded design first, which must make its target fail.
source [file join [file dirname [info script]] .. flow common.tcl]

set database [expr {[info exists ::env(TARGETS_DB)] ? $::env(TARGETS_DB) : "$build_dir/6_final.odb"}]
set fault    [expr {[info exists ::env(TARGETS_FAULT)] ? $::env(TARGETS_FAULT) : ""}]
foreach input [list $database $::env(SDC_FUNC)] {
  if {![file exists $input]} {
    error "targets: missing input $input"
  }
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set targets {
  acq_part {
    utilization_pct 58.0
    slvt_pct        35.0
    hold_fix_pct    8.0
    macro_ports     {cap_valid cap_data* det_valid}
  }
  acq_top {
    utilization_pct 52.0
    slvt_pct        35.0
    hold_fix_pct    10.0
    max_channel_um  12.0
    keep_out_um     {214.959 0.0 244.959 25.0}
    macro_ports     {}
  }
}
if {![dict exists $targets $level]} {
  error "targets: no targets for level $level"
}
set target [dict get $targets $level]

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
puts "read database $database ($level, [llength [$block getInsts]] instances)"

set failures 0
proc verdict {name ok figure} {
  puts [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
  if {!$ok} {
    incr ::failures
  }
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc area_um2 {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# Cell kinds: taps, fill and decap by type and name, SRAMs and partitions
# by their masters
proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return [expr {$name eq "acq_part" ? "partition" : "sram"}]
  }
  if {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name]} {
    return fill
  }
  if {[string match DECAP* $name]} {
    return decap
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    return tap
  }
  return logic
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
# Endpoints that a net delays, followed through buffers, inverters and hold
# cells: instance pins {pin iterm} and output ports {port name}.
proc delayed_endpoints {net {depth 0}} {
  set found {}
  if {$depth > 100} {
    error "targets: buffer chain deeper than 100 at [$net getName]"
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[delayed_endpoints [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend found [list pin $iterm]
    }
  }
  return $found
}

# Clock domain of a clock net: the clk_div2 bypass mux, the pclk test mux or
# the clock port behind buffers, inverters and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob -- [$inst getName] {
      u_clock.u_div2_mux.* { return clk_div2 }
      u_clock.u_pclk_mux.* { return pclk }
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc instance_domain {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      return [clock_root [$iterm getNet]]
    }
  }
  return ""
}

proc endpoint_class {endpoints} {
  foreach endpoint $endpoints {
    lassign $endpoint kind object
    if {$kind eq "port"} {
      foreach pattern [dict get $::target macro_ports] {
        if {[string match $pattern $object]} {
          return macro_pins
        }
      }
    } elseif {[cell_kind [[$object getInst] getMaster]] eq "sram"} {
      return macro_pins
    }
  }
  foreach endpoint $endpoints {
    lassign $endpoint kind object
    if {$kind eq "port"} {
      if {[string match scan_out* $object]} {
        return scan
      }
      continue
    }
    set pin    [[$object getMTerm] getName]
    set master [[$object getInst] getMaster]
    if {$pin in {SI SE} || ([cell_kind $master] eq "partition" && [string match scan_in* $pin])
        || [string match DLL* [$master getName]]} {
      return scan
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
proc place_at_core {inst} {
  $inst setLocation [$::core xMin] [$::core yMin]
  $inst setPlacementStatus PLACED
}

# Buffers with a tenth of the core's area, which utilization counts
proc plant_utilization {} {
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set count [expr {int(ceil(0.1 * [um [$::core dx]] * [um [$::core dy]] / [area_um2 $master]))}]
  for {set index 0} {$index < $count} {incr index} {
    place_at_core [odb::dbInst_create $::block $master fault_filler_$index]
  }
}

# Delay chains of hold cells in front of the given endpoints, with 1.5
# times the budget's area in all
proc plant_hold_chains {endpoints} {
  if {![llength $endpoints]} {
    error "targets: no endpoints for the planted hold cells"
  }
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set budget [expr {$::hold_budget_pct / 100.0 * $::logic_area}]
  set depth  [expr {int(ceil(1.5 * $budget / ([llength $endpoints] * [area_um2 $master])))}]
  set index 0
  foreach endpoint $endpoints {
    set net [$endpoint getNet]
    for {set stage 0} {$stage < $depth} {incr stage} {
      set inst [odb::dbInst_create $::block $master hold_fault_$index]
      set next [odb::dbNet_create $::block hold_fault_net_$index]
      place_at_core $inst
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $next
      set net $next
      incr index
    }
    $endpoint disconnect
    $endpoint connect $net
  }
  puts "targets: $index hold cells in chains of $depth before [llength $endpoints] endpoints"
}

# Capture-bus ports in the partition, SRAM inputs at the top
proc plant_hold_fix {} {
  set endpoints {}
  if {$::level eq "acq_part"} {
    foreach bterm [$::block getBTerms] {
      foreach pattern [dict get $::target macro_ports] {
        if {[string match $pattern [$bterm getName]]} {
          lappend endpoints $bterm
        }
      }
    }
  } else {
    foreach inst [$::block getInsts] {
      if {[cell_kind [$inst getMaster]] ne "sram"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
          lappend endpoints $iterm
        }
      }
    }
  }
  plant_hold_chains $endpoints
}

# D pins of clk_div2 flops driven straight from a clk_dsp flop, the read
# register into the fine correlator
proc plant_hold_crossing {} {
  set endpoints {}
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [instance_domain $inst] ne "clk_div2"} {
      continue
    }
    set data [$inst findITerm D]
    set net [$data getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$driver ne "" && [string match SDFH* [[$driver getMaster] getName]] && [instance_domain $driver] eq "clk_dsp"} {
      lappend endpoints $data
    }
  }
  plant_hold_chains $endpoints
}

proc plant_slvt {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[cell_kind [$inst getMaster]] eq "logic"} {
      lappend cells $inst
    }
  }
  set wanted [expr {int(0.40 * [llength $cells])}]
  set swapped 0
  foreach inst $cells {
    if {$swapped >= $wanted} {
      break
    }
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
      continue
    }
    set slvt [[ord::get_db] findMaster ${stem}SL]
    if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
      incr swapped
    }
  }
}

proc plant_channel {} {
  set inst [$::block findInst u_part7]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + round(15 * $::dbu)}] $y
}

# A placed logic cell moved into the middle of the keep-out
proc plant_keep_out_cell {} {
  lassign [dict get $::target keep_out_um] x0 y0 x1 y1
  foreach inst [$::block getInsts] {
    if {[cell_kind [$inst getMaster]] eq "logic" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setLocation [expr {round(($x0 + $x1) / 2 * $::dbu)}] [expr {round(($y0 + $y1) / 2 * $::dbu)}]
      return
    }
  }
}

# An M4 signal wire across the keep-out on the first routed or unrouted net
proc plant_keep_out_wire {} {
  lassign [dict get $::target keep_out_um] x0 y0 x1 y1
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] >= 2} {
      break
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$::tech findLayer M4] ROUTED
  set y [expr {round(($y0 + $y1) / 2 * $::dbu)}]
  $encoder addPoint [expr {round(($x0 - 5) * $::dbu)}] $y
  $encoder addPoint [expr {round(($x1 + 5) * $::dbu)}] $y
  $encoder end
  puts "targets: M4 wire of [$net getName] across the keep-out"
}

# A VDD strap on M5 down the middle of the keep-out
proc plant_keep_out_strap {} {
  lassign [dict get $::target keep_out_um] x0 y0 x1 y1
  set centre [expr {($x0 + $x1) / 2}]
  set swire [odb::dbSWire_create [$::block findNet VDD] ROUTED]
  odb::dbSBox_create $swire [$::tech findLayer M5] [expr {round(($centre - 0.272) * $::dbu)}] \
    [expr {round(($y0 + 1) * $::dbu)}] [expr {round(($centre + 0.272) * $::dbu)}] [expr {round(($y1 - 1) * $::dbu)}] STRIPE
}

# The hold faults are sized from the budget and the cells before planting
set hold_budget_pct [dict get $target hold_fix_pct]
set logic_area 0.0
foreach inst [$block getInsts] {
  if {[cell_kind [$inst getMaster]] eq "logic"} {
    set logic_area [expr {$logic_area + [area_um2 [$inst getMaster]]}]
  }
}

set top_only {channel keep_out_cell keep_out_wire keep_out_strap hold_crossing}
switch -- $fault {
  "" {}
  utilization - hold_fix - hold_crossing - slvt - channel - keep_out_cell - keep_out_wire - keep_out_strap {
    if {$fault in $top_only && $level ne "acq_top"} {
      error "targets: fault $fault is planted only at the top"
    }
    plant_$fault
    puts "targets: fault $fault planted"
  }
  default {
    error "targets: unknown fault $fault"
  }
}

# ----------------------------------------------------------------------------
# Cell census
# ----------------------------------------------------------------------------
set areas  [dict create logic 0.0 tap 0.0 fill 0.0 decap 0.0 sram 0.0 partition 0.0]
set counts [dict create logic 0 tap 0 fill 0 decap 0 sram 0 partition 0]
set slvt 0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [cell_kind $master]
  dict incr counts $kind
  if {$kind eq "partition"} {
    lappend partitions $inst
    continue
  }
  dict set areas $kind [expr {[dict get $areas $kind] + [area_um2 $master]}]
  if {$kind eq "logic" && [string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {[dict get $counts logic] == 0} {
  error "targets: $database holds no standard cells"
}
set logic_area [dict get $areas logic]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Standard cells with taps, without fill and decap, over the core. At the
# top the SRAMs count as cells, and the partition outlines and the part of
# the keep-out inside the core leave the core.
proc overlap_um2 {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  set dx [expr {min($bx1, $x1) - max($bx0, $x0)}]
  set dy [expr {min($by1, $y1) - max($by0, $y0)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy / double($::dbu * $::dbu) : 0.0}]
}

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area [expr {$logic_area + [dict get $areas tap]}]
set available $core_area
if {$level eq "acq_top"} {
  if {[llength $partitions] != 8} {
    error "targets: [llength $partitions] acq_part instances at the top, not 8"
  }
  set cell_area [expr {$cell_area + [dict get $areas sram]}]
  foreach inst $partitions {
    set box [$inst getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set available [expr {$available - [overlap_um2 $outline [$core xMin] [$core yMin] [$core xMax] [$core yMax]]}]
  }
  set keep_box {}
  foreach value [dict get $target keep_out_um] {
    lappend keep_box [expr {round($value * $dbu)}]
  }
  set available [expr {$available - [overlap_um2 $keep_box [$core xMin] [$core yMin] [$core xMax] [$core yMax]]}]
}
set target_utilization [dict get $target utilization_pct]
set utilization [expr {100.0 * $cell_area / $available}]
verdict utilization [expr {$utilization <= $target_utilization}] \
  [format "%.2f%% (%.1f of %.1f um2, target at most %.1f%%)" $utilization $cell_area $available $target_utilization]

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# Gaps between neighbouring partitions, west to east, on one row
if {$level eq "acq_top"} {
  set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
  set gaps {}
  set row_faults {}
  for {set k 1} {$k < [llength $ordered]} {incr k} {
    set west [[lindex $ordered [expr {$k - 1}]] getBBox]
    set east [[lindex $ordered $k] getBBox]
    if {[$west yMin] >= [$east yMax] || [$east yMin] >= [$west yMax]} {
      lappend row_faults "[[lindex $ordered $k] getName] off the row"
    }
    lappend gaps [um [expr {[$east xMin] - [$west xMax]}]]
  }
  set widest   [tcl::mathfunc::max {*}$gaps]
  set narrowest [tcl::mathfunc::min {*}$gaps]
  verdict channels [expr {$widest <= [dict get $target max_channel_um] && $narrowest >= 0 && ![llength $row_faults]}] \
    [string trim [format "%.3f to %.3f um between %d partitions (target at most %.1f um) %s" $narrowest $widest \
       [llength $ordered] [dict get $target max_channel_um] [join $row_faults {, }]]]
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# The stated box must sit centred on the south edge and be covered by a
# hard placement blockage and by routing blockages on M1 to M7. Inside it
# no instance and no net shape on M1 to M7 (wires, vias, pins) may be found.
if {$level eq "acq_top"} {
  lassign $keep_box keep_x0 keep_y0 keep_x1 keep_y1
  proc inside {x0 y0 x1 y1} {
    expr {$x0 < $::keep_x1 && $x1 > $::keep_x0 && $y0 < $::keep_y1 && $y1 > $::keep_y0}
  }
  proc covers {box} {
    expr {[$box xMin] <= $::keep_x0 && [$box xMax] >= $::keep_x1 &&
          [$box yMin] <= $::keep_y0 && [$box yMax] >= $::keep_y1}
  }
  # Vias count when their lower metal is M1 to M7
  proc low_via {via} {
    if {$via eq "NULL"} {
      return 1
    }
    set bottom [$via getBottomLayer]
    return [expr {$bottom eq "NULL" || [$bottom getRoutingLevel] <= 7}]
  }
  proc low_layer {layer} {
    if {$layer eq "NULL"} {
      return 1
    }
    if {[$layer getType] eq "CUT"} {
      return [expr {[[$layer getLowerLayer] getRoutingLevel] <= 7}]
    }
    return [expr {[$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= 7}]
  }

  set placement [format "%.3f to %.3f x %.3f to %.3f um" [um $keep_x0] [um $keep_x1] [um $keep_y0] [um $keep_y1]]
  set offset [um [expr {abs(($keep_x0 + $keep_x1) - ([$die xMin] + [$die xMax])) / 2.0}]]
  set setup_faults {}
  if {$offset > 0.005 || $keep_y0 != [$die yMin]} {
    lappend setup_faults [format "box %.3f um off the middle of the south edge" $offset]
  }
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [covers [$blockage getBBox]]} {
      set placement_blocked 1
    }
  }
  if {!$placement_blocked} {
    lappend setup_faults "no hard placement blockage over it"
  }
  set blocked_layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers $box] && [$box getTechLayer] ne "NULL"} {
      lappend blocked_layers [[$box getTechLayer] getName]
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked_layers} {
      lappend setup_faults "no $layer routing blockage"
    }
  }

  set intruding_cells 0
  set intruding_macros 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      if {[[$inst getMaster] isBlock]} {
        incr intruding_macros
      } else {
        incr intruding_cells
      }
    }
  }

  set wire_shapes 0
  set wire_nets {}
  set path_itr   [odb::dbWirePathItr]
  set path       [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![inside [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          continue
        }
        set low [expr {[$shape isVia] ? [low_via [$shape getTechVia]] : [low_layer [$shape getTechLayer]]}]
        if {$low} {
          incr wire_shapes
          dict set wire_nets [$net getName] 1
        }
      }
    }
  }

  set special_shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          continue
        }
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set low [low_via $via]
        } else {
          set low [low_layer [$box getTechLayer]]
        }
        if {$low} {
          incr special_shapes
          dict set wire_nets [$net getName] 1
        }
      }
    }
  }

  set pin_shapes 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]] && [low_layer [$box getTechLayer]]} {
          incr pin_shapes
        }
      }
    }
  }

  set intruders [expr {$intruding_cells + $intruding_macros + $wire_shapes + $special_shapes + $pin_shapes}]
  verdict keep_out [expr {$intruders == 0 && ![llength $setup_faults]}] \
    [string trim [format "%d cells, %d macros, %d signal, %d special and %d pin shapes inside %s %s" \
       $intruding_cells $intruding_macros $wire_shapes $special_shapes $pin_shapes $placement \
       [join [concat $setup_faults [lrange [dict keys $wire_nets] 0 2]] ", "]]]
}

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------
set logic_count [dict get $counts logic]
set slvt_pct [expr {100.0 * $slvt / $logic_count}]
verdict slvt [expr {$slvt_pct <= [dict get $target slvt_pct]}] \
  [format "%.2f%% (%d of %d cells, target at most %.1f%%)" $slvt_pct $slvt $logic_count [dict get $target slvt_pct]]

# ----------------------------------------------------------------------------
# Hold-fix cells by class
# ----------------------------------------------------------------------------
set hold_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^hold(_fault_)?[0-9]+$} [$inst getName]] && [cell_kind [$inst getMaster]] eq "logic"} {
    lappend hold_cells $inst
  }
}

set classes {macro_pins scan domain_crossings other}
set class_counts [dict create]
set class_areas  [dict create]
foreach class $classes {
  dict set class_counts $class 0
  dict set class_areas  $class 0.0
}
set undriven 0
set pending {}
foreach inst $hold_cells {
  set endpoints {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set endpoints [delayed_endpoints [$iterm getNet]]
    }
  }
  if {![llength $endpoints]} {
    incr undriven
    continue
  }
  set class [endpoint_class $endpoints]
  if {$class eq ""} {
    lappend pending [list $inst $endpoints]
    continue
  }
  dict incr class_counts $class
  dict set class_areas $class [expr {[dict get $class_areas $class] + [area_um2 [$inst getMaster]]}]
}

# The rest are domain crossings when the worst functional hold path into
# any of their endpoints starts in another clock domain than the endpoint's.
# Domains come from the clock nets, because OpenSTA lets clk_dsp reach the
# pclk flops through the test mux. Ports take the clock of their delay. A
# cell with no timed functional path was placed by the shift-mode repair,
# so it is counted as scan.
set corner_tag [string toupper $corners]
set extra_libs [expr {[info exists ::env(EXTRA_LIBS_$corner_tag)] ? $::env(EXTRA_LIBS_$corner_tag) : ""}]
puts "read Liberty at $corner_tag: [join [concat [list "the kit's cells"] $extra_libs] {, }]"
set parasitics [file rootname $database].spef
if {[file exists $parasitics]} {
  read_spef $parasitics
  puts "read parasitics $parasitics"
}
set tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set tree_built 1
    break
  }
}
set ::clock_tree_built $tree_built
read_constraints $::env(SDC_FUNC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
puts "read constraints $::env(SDC_FUNC), clocks [expr {$tree_built ? "propagated" : "ideal"}]"

proc pin_domain {pin clock} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    set domain [instance_domain [$iterm getInst]]
    if {$domain ne ""} {
      return $domain
    }
  }
  return [expr {$clock eq "NULL" || $clock eq "" ? "" : [get_name $clock]}]
}

set worst_start {}
if {[llength $pending]} {
  set path_ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
  foreach path_end $path_ends {
    set end_pin [get_property $path_end endpoint]
    set iterm [sta::sta_to_db_pin $end_pin]
    set key [expr {$iterm eq "NULL" ? "port [get_full_name $end_pin]" : "pin $iterm"}]
    dict set worst_start $key [list \
      [pin_domain [get_property $path_end startpoint] [get_property $path_end startpoint_clock]] \
      [pin_domain $end_pin [get_property $path_end endpoint_clock]]]
  }
  puts "read [llength $path_ends] worst hold paths, one per endpoint"
}

set shift_only 0
foreach entry $pending {
  lassign $entry inst endpoints
  set class other
  set timed 0
  foreach endpoint $endpoints {
    if {![dict exists $worst_start $endpoint]} {
      continue
    }
    set timed 1
    lassign [dict get $worst_start $endpoint] start_domain end_domain
    if {$start_domain ne "" && $end_domain ne "" && $start_domain ne $end_domain} {
      set class domain_crossings
    }
  }
  if {!$timed} {
    set class scan
    incr shift_only
  }
  dict incr class_counts $class
  dict set class_areas $class [expr {[dict get $class_areas $class] + [area_um2 [$inst getMaster]]}]
}

set hold_area 0.0
puts [format "%-18s %8s %10s %9s" class cells area_um2 share_pct]
foreach class $classes {
  set area [dict get $class_areas $class]
  set hold_area [expr {$hold_area + $area}]
  puts [format "%-18s %8d %10.2f %9.3f" $class [dict get $class_counts $class] $area [expr {100.0 * $area / $logic_area}]]
}
puts "Hold cells are the instances named holdN, with both modes counted together. Cells on shift-mode"
puts "paths (SI and SE pins, lockup latches, partition scan inputs, scan_out) are counted as scan."
if {$shift_only} {
  puts "Hold cells with no timed hold path in the functional mode, counted as scan: $shift_only"
}
set hold_pct [expr {100.0 * $hold_area / $logic_area}]
set hold_ok  [expr {$hold_pct < $hold_budget_pct && $undriven == 0}]
verdict hold_fix $hold_ok [format "%.3f%% (%d cells, %.2f of %.1f um2 of cells, budget under %.1f%%)%s" \
  $hold_pct [llength $hold_cells] $hold_area $logic_area $hold_budget_pct \
  [expr {$undriven ? ", $undriven hold cells delay no endpoint" : ""}]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "FAIL targets of $level: $failures failed"
  exit 1
}
puts "PASS targets of $level"
