# ============================================================================
# floorplan_check.tcl  Placed design against floorplan and scan targets
# ============================================================================
# Run as: openroad -exit checks/floorplan_check.tcl, with LEVEL and
# BUILD_DIR set. FLOORPLAN_CHECK_FAULT names a fault to plant in the loaded
# design first, which must make the check fail.
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set level_tag [regsub {^acq_} $level {}]
set database  $build_dir/3_place.odb
set chains_file $build_dir/scan_chains.txt
set fault [expr {[info exists ::env(FLOORPLAN_CHECK_FAULT)] ? $::env(FLOORPLAN_CHECK_FAULT) : ""}]

# ----------------------------------------------------------------------------
# Targets of the plan
# ----------------------------------------------------------------------------
# Utilization is the standard-cell area (taps in, fill and decap out) over
# the core; at the top the SRAMs count as cells and the partitions and the
# keep-out leave the core.
set targets {
  acq_part {
    utilization_pct 58.0
    aspect          {3.3 3.7}
    top_layer       M6
    supply_layer    M6
    pin_layers      {M3 M5}
    chains          4
    north           {rx_valid rx_data*}
    east            {}
    west            {}
    centre_south    clk_dsp
    ordered         {{rx_data north} {cap_data south}}
    keep_out        {}
    macros_west     {}
    macros_east     {}
  }
  acq_top {
    utilization_pct 52.0
    aspect          {}
    top_layer       M7
    supply_layer    M7
    pin_layers      {M3 M4 M5 M6 M7}
    chains          32
    north           {rx*}
    east            {pclk presetn apb_*}
    west            {}
    centre_south    {}
    ordered         {}
    keep_out        {30.0 25.0}
    macros_west     {u_sram0 u_sram1 u_sram2 u_sram3}
    macros_east     {u_sram4 u_sram5 u_sram6 u_sram7}
  }
}
if {![dict exists $targets $level]} {
  error "floorplan_check: no targets for level $level"
}
set target [dict get $targets $level]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach input [list $database $chains_file [file join [file dirname [info script]] .. flow settings_$level_tag.tcl]] {
  if {![file exists $input]} {
    error "floorplan_check: missing input $input"
  }
}
read_db $database
source [file join [file dirname [info script]] .. flow settings_$level_tag.tcl]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "check $name: PASS  $detail"
  } else {
    puts "check $name: FAIL  $detail"
    incr ::failures
  }
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
switch -- $fault {
  "" {}
  pin_side {
    set bpin [lindex [[$block findBTerm "rx_data\[5\]"] getBPins] 0]
    set box  [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer [expr {[$die xMax] - 100}] 1000 [$die xMax] 1024
  }
  chain_break {
    set flop [lindex [regexp -all -inline {\S+} [lindex [split [exec grep -v "^#" $chains_file] "\n"] 10]] 2]
    foreach inst [$block getInsts] {
      if {[string map {\\ {}} [$inst getName]] eq $flop} {
        [$inst findITerm SI] disconnect
      }
    }
  }
  utilization {
    set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    for {set index 0} {$index < 4000} {incr index} {
      set inst [odb::dbInst_create $block $master "fault_filler_$index"]
      $inst setLocation [$core xMin] [$core yMin]
      $inst setPlacementStatus PLACED
    }
  }
  layer {
    set_routing_layers -signal M2-M6
    set max_routing_layer M7
  }
  default {
    error "floorplan_check: unknown fault $fault"
  }
}
if {$fault ne ""} {
  puts "floorplan_check: fault $fault planted"
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set width  [um [$die dx]]
set height [um [$die dy]]
set aspect [dict get $target aspect]
if {[llength $aspect]} {
  set ratio [expr {$height / $width}]
  lassign $aspect low high
  verdict outline [expr {$ratio >= $low && $ratio <= $high}] \
    [format "%.3f x %.3f um, 1:%.2f (target 1:3.5)" $width $height $ratio]
}

set cell_area 0.0
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set blocked_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* $name] || [string match FILLER* $name]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock] && [string match acq_part* $name]} {
    set blocked_area [expr {$blocked_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set keep_out [dict get $target keep_out]
if {[llength $keep_out]} {
  set blocked_area [expr {$blocked_area + [lindex $keep_out 0] * [lindex $keep_out 1]}]
}
set available [expr {$core_area - $blocked_area}]
set utilization [expr {100.0 * $cell_area / $available}]
verdict utilization [expr {$utilization <= [dict get $target utilization_pct]}] \
  [format "%.2f%% of %.1f um2 (target %.1f%%)" $utilization $available [dict get $target utilization_pct]]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# A box centred on the south edge, free of cells and of shapes on M1 to M7.
if {[llength $keep_out]} {
  lassign $keep_out keep_width keep_height
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set keep_x0 [expr {$centre - round($keep_width * $dbu / 2)}]
  set keep_x1 [expr {$centre + round($keep_width * $dbu / 2)}]
  set keep_y1 [expr {[$die yMin] + round($keep_height * $dbu)}]
  proc inside_keep_out {box} {
    expr {[$box xMin] < $::keep_x1 && [$box xMax] > $::keep_x0 && [$box yMin] < $::keep_y1}
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[inside_keep_out [$inst getBBox]]} {
      incr intruders
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[inside_keep_out $box]} {
          incr intruders
        }
      }
    }
  }
  proc covers_keep_out {box} {
    expr {[$box xMin] <= $::keep_x0 && [$box xMax] >= $::keep_x1 &&
          [$box yMin] <= [$::die yMin] && [$box yMax] >= $::keep_y1}
  }
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    if {[covers_keep_out [$blockage getBBox]]} {
      set placement_blocked 1
    }
  }
  set routing_blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers_keep_out $box]} {
      lappend routing_blocked [[$box getTechLayer] getName]
    }
  }
  set open_layers {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $routing_blocked} {
      lappend open_layers $layer
    }
  }
  verdict keep_out [expr {$intruders == 0 && $placement_blocked && ![llength $open_layers]}] \
    "$intruders cells or supply shapes inside, placement blockage $placement_blocked, layers not blocked: $open_layers"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_side {bterm} {
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    return none
  }
  set box [[lindex $bpins 0] getBBox]
  set die $::die
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box xMin] <= [$die xMin]} { return west }
  return inside
}
proc pin_layer {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [[$box getTechLayer] getName]
}
proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set wrong_side {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected south
  foreach side {north east west} {
    foreach pattern [dict get $target $side] {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set side [pin_side $bterm]
  if {$side ne $expected} {
    lappend wrong_side "$name ($side, not $expected)"
  } elseif {[pin_layer $bterm] ni [dict get $target pin_layers]} {
    lappend wrong_layer "$name ([pin_layer $bterm])"
  }
}
verdict pin_sides [expr {![llength $wrong_side]}] \
  "[llength $wrong_side] misplaced [lrange $wrong_side 0 4]"
verdict pin_layers [expr {![llength $wrong_layer]}] \
  "[llength $wrong_layer] off [dict get $target pin_layers] [lrange $wrong_layer 0 4]"

foreach entry [dict get $target ordered] {
  lassign $entry bus side
  set previous -1
  set unordered 0
  for {set bit 0} {$bit < 256} {incr bit} {
    set bterm [$block findBTerm "$bus\[$bit\]"]
    if {$bterm eq "NULL"} {
      incr unordered
      continue
    }
    set x [pin_x $bterm]
    if {$x <= $previous} {
      incr unordered
    }
    set previous $x
  }
  verdict order_$bus [expr {$unordered == 0}] "$bus\[0\] to \[255\] west to east on the $side edge"
}

set centre_pin [dict get $target centre_south]
if {$centre_pin ne ""} {
  set bterm [$block findBTerm $centre_pin]
  set offset [um [expr {abs([pin_x $bterm] - ([$die xMin] + [$die xMax]) / 2)}]]
  verdict centre_$centre_pin [expr {[pin_side $bterm] eq "south" && $offset <= 0.5}] \
    [format "%.3f um from the middle of the south edge" $offset]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# An SRAM faces west in R0, with its pins on its west edge, and east in MY.
set macro_faults {}
foreach {names orient} [list [dict get $target macros_west] R0 [dict get $target macros_east] MY] {
  foreach name $names {
    set inst ""
    foreach candidate [$block getInsts] {
      if {[[$candidate getMaster] isBlock] && [string match *$name* [$candidate getName]]} {
        set inst $candidate
      }
    }
    if {$inst eq ""} {
      lappend macro_faults "$name missing"
      continue
    }
    if {[$inst getOrient] ne $orient} {
      lappend macro_faults "$name [$inst getOrient], not $orient"
    }
  }
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
verdict macros [expr {![llength $macro_faults]}] "$macro_count macros [lrange $macro_faults 0 4]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_layer [dict get $target top_layer]
set top_routing [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_routing} {
        incr high_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_routing} {
        incr high_shapes
      }
    }
  }
}
verdict routing_layers [expr {$max_routing_layer eq $top_layer && $high_shapes == 0}] \
  "flow tops out at $max_routing_layer, $high_shapes shapes above $top_layer (target $top_layer)"

set supply_layer [dict get $target supply_layer]
set supply_faults 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getBTerms]]} {
    incr supply_faults
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          incr supply_faults
        }
      }
    }
  }
}
verdict supply_pins [expr {$supply_faults == 0}] "VDD and VSS pins on $supply_layer, $supply_faults faults"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The top's chains pass lockup latches and partitions, which the top's own
# check follows, so this model of plain chains covers the partition alone.
if {$level eq "acq_part"} {
  # Follow a net back through buffers that the repair may have added, to the
  # instance pin or port that drives it.
  proc source_of {net} {
    for {set depth 0} {$depth < 50} {incr depth} {
      if {$net eq "NULL"} {
        return ""
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return "port [$bterm getName]"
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
      if {![string match BUF* [[$inst getMaster] getName]]} {
        return "pin [string map {\\ {}} [$inst getName]]/[[$driver getMTerm] getName]"
      }
      set net [[$inst findITerm A] getNet]
    }
    return ""
  }

  set listed {}
  set handle [open $chains_file]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign [regexp -all -inline {\S+} $line] chain position name cell inverts
    dict lappend listed $chain $name
  }
  close $handle

  set scan_flops {}
  set plain_flops 0
  set by_name {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    dict set by_name $name $inst
    if {[string match SDFH* $master]} {
      dict set scan_flops $name 0
    } elseif {[string match DFF* $master]} {
      incr plain_flops
    }
  }

  set chain_faults {}
  set lengths {}
  dict for {chain names} $listed {
    set expected "port scan_in\[$chain\]"
    set flops [lrange $names 0 end-1]
    lappend lengths [llength $flops]
    foreach name $flops {
      if {![dict exists $by_name $name]} {
        lappend chain_faults "$name of chain $chain is not in the design"
        break
      }
      set inst [dict get $by_name $name]
      dict incr scan_flops $name
      set source [source_of [[$inst findITerm SI] getNet]]
      if {$source ne $expected} {
        lappend chain_faults "$name/SI of chain $chain comes from '$source', not '$expected'"
        break
      }
      set enable [source_of [[$inst findITerm SE] getNet]]
      if {$enable ne "port scan_en"} {
        lappend chain_faults "$name/SE comes from '$enable'"
      }
      set expected "pin $name/QN"
      if {[string match *sync* $name] && $name eq [lindex $flops end]} {
        lappend chain_faults "chain $chain ends on a synchronizer stage $name"
      }
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set source [expr {$out eq "NULL" ? "" : [source_of [$out getNet]]}]
    if {$source ne $expected} {
      lappend chain_faults "scan_out\[$chain\] comes from '$source', not '$expected'"
    }
  }
  set unchained 0
  dict for {name count} $scan_flops {
    if {$count != 1} {
      incr unchained
    }
  }
  set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
  verdict chain_count [expr {[dict size $listed] == [dict get $target chains] && $scan_chain_count == [dict get $target chains]}] \
    "[dict size $listed] chains written, $scan_chain_count set, target [dict get $target chains]"
  verdict chain_links [expr {![llength $chain_faults]}] \
    "[llength $chain_faults] faults [lrange $chain_faults 0 2]"
  verdict chain_cover [expr {$unchained == 0 && $plain_flops == 0}] \
    "[dict size $scan_flops] scan flops, $unchained not on exactly one chain, $plain_flops without scan"
  verdict chain_balance [expr {$spread <= [dict get $target chains]}] "lengths $lengths"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "FAIL floorplan check of $level: $failures failed"
  exit 1
}
puts "PASS floorplan check of $level"
