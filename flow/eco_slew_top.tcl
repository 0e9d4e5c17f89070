# ============================================================================
# eco_slew_top.tcl  Slew repair of long nets on the routed top
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/stage_reports.tcl
source $flow_dir/grt_top.tcl
source $flow_dir/routed_db.tcl
source $flow_dir/eco_route.tcl
source $flow_dir/eco_place.tcl
suppress_message STA 1111

set corner [lindex $corners 0]
if {$corners ne "ss"} {
  error "eco_slew: runs at SS alone, not $corners"
}
set stage 5_5_eco_slew

read_db $::env(SLEW_INPUT)

# The placement stage gives each buffer of the scan_en tree and the net that
# it drives one name. OpenSTA reads a SPEF node 'name:N' as a pin of the
# instance of that name when there is one, and drops the node with STA-1652,
# so every later extraction would lose part of those nets. Each net that is
# named as an instance gets the suffix _net here, before the final stage's
# extraction and sign-off's.
proc rename_nets_named_as_instances {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      if {[$block findNet ${name}_net] ne "NULL"} {
        error "eco_slew: cannot rename net $name, ${name}_net exists"
      }
      $net rename ${name}_net
      incr renamed
    }
  }
  puts "eco_slew: $renamed nets named as an instance renamed with the suffix _net"
}
rename_nets_named_as_instances
apply_dont_use
apply_parasitics
apply_routing_layers
protect_clock_network
set block [ord::get_db_block]

# Pins over the slew limit, with the functional case on scan_en lifted as in
# the ECO
proc slew_pins {} {
  unset_case_analysis [get_ports scan_en]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 2
  set text [sta::redirect_string_end]
  set_case_analysis 0 [get_ports scan_en]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*$|^max slew|^Pin\s+Limit|^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)$} $line -> pin]} {
      error "eco_slew: slew report line does not parse: $line"
    }
    lappend pins $pin
  }
  return $pins
}

proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# The legalizer moves a buffer placed over a macro to the nearest row, which
# in R26 was beside the driver: the long wire stayed and setup lost 11.6 ps.
proc macro_at {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return [$inst getName]
    }
  }
  return ""
}

# A net whose load lies across a macro cannot take a repeater at its
# midpoint, and the router takes the shortest way round, low: in R26 the
# 187 um net from rx5_valid ran on M3 in the free strip at the west edge of
# u_part4, with 125 ps of wire delay. M7 lies over the partitions free of
# their obstructions, at about a third of M3's resistance per micron.
# Such a net keeps its driver, a step larger, and its route guides are
# written anew: from the driver's gcell up to M7, along M7 across the
# macro in the driver's column, then on M6 along the load's gcell row to
# the load and down to it. The M7 run is five gcells wide, which leaves
# tracks beside any pair of the power grid's M7 straps (1.25 um in 10.8).
set over_macro_layer  $max_routing_layer
set along_row_layer   M6
set column_half_width 2

# The routing layers from the lowest up to the one over the macros
proc guide_layers {} {
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    lappend layers [$layer getName]
    if {[$layer getName] eq $::over_macro_layer} {
      break
    }
  }
  if {[lindex $layers end] ne $::over_macro_layer || $::along_row_layer ni $layers} {
    error "eco_slew: routing layers $layers do not reach $::over_macro_layer over $::along_row_layer"
  }
  return $layers
}

# The gcell of a point, as its index pair
proc gcell_index {x y} {
  set grid [[ord::get_db_block] getGCellGrid]
  set column -1
  foreach edge [$grid getGridX] {
    if {$edge > $x} {
      break
    }
    incr column
  }
  set row -1
  foreach edge [$grid getGridY] {
    if {$edge > $y} {
      break
    }
    incr row
  }
  return [list $column $row]
}

# The box of gcells from column c1 to c2 and row r1 to r2, inclusive
proc gcell_box {c1 r1 c2 r2} {
  set block [ord::get_db_block]
  set grid  [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  lassign [list [expr {max(0, min($c1, $c2))}] [expr {min([llength $xs] - 1, max($c1, $c2))}]] c1 c2
  lassign [list [expr {max(0, min($r1, $r2))}] [expr {min([llength $ys] - 1, max($r1, $r2))}]] r1 r2
  set x2 [expr {$c2 + 1 < [llength $xs] ? [lindex $xs [expr {$c2 + 1}]] : [$die xMax]}]
  set y2 [expr {$r2 + 1 < [llength $ys] ? [lindex $ys [expr {$r2 + 1}]] : [$die yMax]}]
  return [odb::new_Rect [lindex $xs $c1] [lindex $ys $r1] $x2 $y2]
}

proc add_guide {net layer via_layer box term} {
  set tech  [ord::get_db_tech]
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}

# Guides of a one-load net over the macros, as above
proc guide_over_macros {net driver load} {
  set layers [guide_layers]
  set top [lsearch $layers $::over_macro_layer]
  set row_layer [lsearch $layers $::along_row_layer]
  lassign [gcell_index {*}[iterm_location $driver]] driver_column driver_row
  lassign [gcell_index {*}[iterm_location $load]]   load_column   load_row
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set half $::column_half_width
  set turns [expr {$load_column != $driver_column}]
  # Up from the driver to M7, and down to the load from M7, or from M6
  # where the route turns into the load's row
  foreach {column row end} [list $driver_column $driver_row $top \
                                 $load_column $load_row [expr {$turns ? $row_layer : $top}]] {
    set box [gcell_box $column $row $column $row]
    for {set i 0} {$i < $end} {incr i} {
      add_guide $net [lindex $layers $i] [lindex $layers [expr {$i + 1}]] $box [expr {$i == 0}]
    }
  }
  # Across the macro on M7 in the driver's column, five gcells wide
  set column_box [gcell_box [expr {$driver_column - $half}] $driver_row \
                            [expr {$driver_column + $half}] $load_row]
  add_guide $net $::over_macro_layer $::over_macro_layer $column_box 0
  # Down to M6 at the load's row, and along it to the load, three rows high
  if {$turns} {
    set turn [gcell_box [expr {$driver_column - $half}] $load_row [expr {$driver_column + $half}] $load_row]
    add_guide $net $::along_row_layer $::over_macro_layer $turn 0
    set row_box [gcell_box [expr {min($load_column, $driver_column - $half)}] [expr {$load_row - 1}] \
                           [expr {max($load_column, $driver_column + $half)}] [expr {$load_row + 1}]]
    add_guide $net $::along_row_layer $::along_row_layer $row_box 0
  }
  return [llength [$net getGuides]]
}

define_process_corner -ext_model_index 0 X
extract_routed $build_dir/${stage}_unrepaired.spef
# Read after the SPEF, as in the ECO sessions (flow/eco_top.tcl), so that the
# port budgets' reference register is the one nearest the mean arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
report_slack_figures ${stage}_unrepaired func
set setup_before [expr {[sta::worst_slack_scene [lindex [sta::scenes] 0] max] * 1e12}]
set pins_before [slew_pins]
if {![llength $pins_before]} {
  puts "eco_slew: no pin over the slew limit, the database is written unchanged"
  set handle [open $report_dir/${stage}_summary.txt w]
  puts $handle [format "%-22s %10d" slew_pins_before 0]
  puts $handle [format "%-22s %10.1f" setup_wns_before_ps $setup_before]
  close $handle
  write_db $build_dir/5_5_eco_slew.odb
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# repair_design on a routed database has no parasitics for the nets that it
# makes (EST-0027). In R26 the ECO's fifth and sixth sessions each put two
# BUFx2 at the ends of a 187 um input net from rx5_valid, which left the
# long wire between them and took setup from +9.8 to -79.4 ps. Here a net
# driven by a buffer to one load more than split_um away gets a buffer at
# its midpoint, unless that lies over a macro, where the net is routed over
# the macro on M7 as above; that net and any other net over the limit get
# the driver of the next size in driver_sizes.
set split_um       60.0
set split_buffer   BUFx4_ASAP7_75t_L
set driver_sizes   {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12 BUFx12f BUFx16f}

global_route -start_incremental
set nets {}
foreach pin $pins_before {
  lappend nets [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
}
set nets [lsort -unique $nets]

set reroute {}
set new_cells {}
set split 0
set resized 0
set over_macros {}
foreach net $nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco_slew: [$net getName] has no driving cell"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx\w+?)_(ASAP7_75t_\w+)$} $master -> size vt] || $size ni $driver_sizes} {
    error "eco_slew: [$net getName] is driven by $master, which this stage does not repair"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [iterm_location $driver] driver_x driver_y
  if {[llength $loads] == 1 && ![llength [$net getBTerms]]} {
    lassign [iterm_location [lindex $loads 0]] load_x load_y
    set distance [microns [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]]
    set middle_x [expr {($driver_x + $load_x) / 2}]
    set middle_y [expr {($driver_y + $load_y) / 2}]
    set over [macro_at $middle_x $middle_y]
    if {$distance > $split_um && $over ne ""} {
      puts [format "eco_slew: %s, %.1f um from %s to its load, is routed over %s on %s" \
              [$net getName] $distance [$inst getName] $over $over_macro_layer]
      lappend over_macros $net $driver [lindex $loads 0]
    }
    if {$distance > $split_um && $over eq ""} {
      set x [microns $middle_x]
      set y [microns $middle_y]
      set name eco_slew_$split
      insert_buffer -buffer_cell $split_buffer -net [$net getName] -location [list $x $y] \
        -buffer_name $name
      set load [lindex $loads 0]
      set buffer [[[$load getNet] getFirstOutput] getInst]
      if {[$buffer getName] eq [$inst getName] || [[$buffer getMaster] getName] ne $split_buffer} {
        error "eco_slew: no $split_buffer in front of the load after the split of [$net getName]"
      }
      puts [format "eco_slew: %s split by %s at (%.1f, %.1f) um, %.1f um from %s to its load" \
              [$net getName] [$buffer getName] $x $y $distance [$inst getName]]
      lappend new_cells $buffer
      lappend reroute $net [$load getNet]
      incr split
      continue
    }
  }
  set next [lindex $driver_sizes [expr {[lsearch $driver_sizes $size] + 1}]]
  if {$next eq ""} {
    error "eco_slew: [$inst getName] is already $master"
  }
  replace_cell [$inst getName] ${next}_$vt
  puts "eco_slew: [$inst getName] $master to ${next}_$vt for [$net getName]"
  lappend new_cells $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend reroute [$iterm getNet]
    }
  }
  incr resized
}

if {![llength $new_cells]} {
  puts "eco_slew: no net could be repaired here, the database is written unchanged"
  set handle [open $report_dir/${stage}_summary.txt w]
  puts $handle [format "%-22s %10d" slew_pins_before [llength $pins_before]]
  puts $handle [format "%-22s %10.1f" setup_wns_before_ps $setup_before]
  close $handle
  write_db $build_dir/5_5_eco_slew.odb
  exit
}

# The new and resized cells are legalized around the others, which stay.
legalize_new_cells $new_cells

set rerouted 0
foreach net [lsort -unique $reroute] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
global_route -end_incremental -allow_congestion \
  -congestion_report_file $report_dir/${stage}_congestion.rpt
foreach {net driver load} $over_macros {
  if {[$net getWire] ne "NULL"} {
    error "eco_slew: [$net getName] still has its wire"
  }
  set guides [guide_over_macros $net $driver $load]
  puts "eco_slew: [$net getName] has $guides guides over the macros"
}
set violations [detail_route_and_write $stage $build_dir/5_5_eco_slew.odb]

# ----------------------------------------------------------------------------
# Extracted timing after repair
# ----------------------------------------------------------------------------
extract_routed $build_dir/${stage}.spef
report_slack_figures $stage func
set setup_after [expr {[sta::worst_slack_scene [lindex [sta::scenes] 0] max] * 1e12}]
set pins_after [slew_pins]

set handle [open $report_dir/${stage}_summary.txt w]
puts $handle [format "%-22s %10d" slew_pins_before  [llength $pins_before]]
puts $handle [format "%-22s %10d" slew_nets         [llength $nets]]
puts $handle [format "%-22s %10d" nets_split        $split]
puts $handle [format "%-22s %10d" drivers_resized   $resized]
puts $handle [format "%-22s %10d" nets_over_macros  [expr {[llength $over_macros] / 3}]]
puts $handle [format "%-22s %10d" nets_rerouted     $rerouted]
puts $handle [format "%-22s %10d" drc_violations    $violations]
puts $handle [format "%-22s %10.1f" setup_wns_before_ps $setup_before]
puts $handle [format "%-22s %10.1f" setup_wns_after_ps  $setup_after]
puts $handle [format "%-22s %10d" slew_pins_after   [llength $pins_after]]
close $handle
