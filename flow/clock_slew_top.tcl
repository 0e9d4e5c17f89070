# ============================================================================
# clock_slew_top.tcl  Clock pins over the slew target on the routed top
# ============================================================================
# The specification limits the slew at every register clock pin to 60 ps at
# TT. On a routed top a leaf net can reach far beyond what the tree stage
# estimated: a latch or flop placed across an SRAM from its branch buffer,
# or a leaf that the tree builder stretched to a far register.
#
# This stage times the routed top at TT and holds every clock pin to
# target_ps, 10 ps inside the limit:
# - each leaf net with a register clock pin over the target gets a repeater,
#   a cell like its driver, midway between the driver and the pins over the
#   target, which it then drives together with every other load of the net
#   within group_um of them. A midpoint over a macro moves to the macro's
#   edge on the side of those pins.
# - a macro's clock pin (a partition's or an SRAM's) over the target gets no
#   repeater, since the tree stage set the macro's arrival against the top's
#   registers through its driver's delay, and a repeater would add a
#   buffer's delay to it. Its driver takes the smallest stronger size of
#   driver_sizes that brings the pin under the target on the extracted wire
#   of its net, or the strongest size.
# The new and resized cells are legalized around the others, the nets
# changed are routed again, and the slew of every clock pin is reported
# before and after. A pin still over the target afterwards is listed in the
# report, and a macro's clock pin over the limit stops the stage.
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/stage_reports.tcl
source $flow_dir/grt_top.tcl
source $flow_dir/routed_db.tcl
source $flow_dir/eco_route.tcl
source $flow_dir/eco_place.tcl
suppress_message STA 1111

set corner [lindex $corners 0]
if {$corners ne "tt"} {
  error "clock_slew: runs at TT alone, not $corners"
}
set stage 5_3_clock_slew
set limit_ps  60.0
set target_ps 50.0
set group_um  10.0
set driver_sizes {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12 BUFx12f BUFx16f BUFx24}

read_db $::env(CLOCK_SLEW_INPUT)
apply_dont_use
apply_parasitics
apply_routing_layers
protect_clock_network
set block [ord::get_db_block]

set unrouted [unrouted_nets]
if {$unrouted} {
  error "clock_slew: $::env(CLOCK_SLEW_INPUT) is not detail-routed: $unrouted signal nets have no wire"
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# The larger of the rising and falling late slew at a pin, in ps
proc pin_slew_ps {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
}

# Every register clock pin with an active edge, as {pin edge slew_ps}
proc clock_pin_slews {} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
    if {$edge eq ""} {
      continue
    }
    lappend found [list $pin $edge [pin_slew_ps $pin]]
  }
  return $found
}

proc location_um {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The box of the macro under a point, in um, or empty
proc macro_box {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set edges [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    lassign $edges x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return $edges
    }
  }
  return {}
}

proc net_loads_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc write_slews {handle title slews} {
  set over_target 0
  set over_limit  0
  set worst {}
  foreach entry $slews {
    lassign $entry pin edge ps
    if {$ps > $::target_ps} {
      incr over_target
    }
    if {$ps > $::limit_ps} {
      incr over_limit
    }
    if {![llength $worst] || $ps > [lindex $worst 1]} {
      set worst [list [get_full_name $pin] $ps]
    }
  }
  puts $handle [format "%s: %d clock pins, worst %.1f ps at %s, %d over %.0f ps, %d over %.0f ps" \
    $title [llength $slews] [lindex $worst 1] [lindex $worst 0] $over_target $::target_ps $over_limit $::limit_ps]
  return $over_limit
}

# ----------------------------------------------------------------------------
# Pins over the target
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_routed $build_dir/${stage}_before.spef
# Read after the SPEF, as in the ECO sessions (flow/eco_top.tcl)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set slews_before [clock_pin_slews]

# Nets with a register clock pin over the target, each with those pins, and
# the macro clock pins over the target
set over {}
set block_pins {}
foreach entry $slews_before {
  lassign $entry pin edge ps
  if {$ps <= $target_ps} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend block_pins $iterm
    continue
  }
  dict lappend over [[$iterm getNet] getName] $iterm
}

set handle [open $report_dir/${stage}.txt w]
puts $handle "Clock pins over $target_ps ps of slew at TT on the extraction of"
puts $handle "[file tail $::env(CLOCK_SLEW_INPUT)]; each net with a register clock pin over it gets a"
puts $handle "repeater midway to those pins, and each macro clock pin over it a stronger driver"
puts $handle ""
write_slews $handle "Before" $slews_before
puts $handle ""
if {![dict size $over] && ![llength $block_pins]} {
  puts $handle "No net repaired."
  close $handle
  write_db $build_dir/5_3_clock_slew.odb
  exit
}

global_route -start_incremental
set new_cells {}
set reroute {}

# ----------------------------------------------------------------------------
# Drivers of macro clock pins
# ----------------------------------------------------------------------------
# Each size is timed on the net's extracted wire from the SPEF above; the
# route after the legalization decides the figure that is reported.
set resized {}
foreach iterm $block_pins {
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [get_pins $pin_name]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getBTerms]]} {
    error "clock_slew: [$net getName] to $pin_name is not driven by a cell alone"
  }
  set inst [$driver getInst]
  if {$inst in $resized} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx\w+?)_(ASAP7_75t_\w+)$} $master -> size vt] || $size ni $driver_sizes} {
    error "clock_slew: [$net getName] to $pin_name is driven by $master, which this stage does not resize"
  }
  set before_ps [pin_slew_ps $pin]
  set stronger [lrange $driver_sizes [expr {[lsearch $driver_sizes $size] + 1}] end]
  if {![llength $stronger]} {
    puts $handle [format "%s: %.1f ps, driver %s is already %s; not repaired" \
      $pin_name $before_ps [$inst getName] $master]
    continue
  }
  $inst setDoNotTouch 0
  foreach next $stronger {
    replace_cell [$inst getName] ${next}_$vt
    sta::worst_slack_cmd max
    set estimate_ps [pin_slew_ps $pin]
    if {$estimate_ps <= $target_ps} {
      break
    }
  }
  $inst setDoNotTouch 1
  puts $handle [format "%s: %.1f ps; driver %s on %s from %s to %s_%s, %.1f ps on the extracted wire" \
    $pin_name $before_ps [$inst getName] [$net getName] $master $next $vt $estimate_ps]
  lappend resized $inst
  lappend new_cells $inst
  foreach driver_iterm [$inst getITerms] {
    if {[$driver_iterm getNet] ne "NULL" && [[$driver_iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend reroute [$driver_iterm getNet]
    }
  }
}

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------
set repeaters {}
set count 0
dict for {name pins} $over {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getBTerms]]} {
    error "clock_slew: $name is not driven by a cell alone"
  }
  set driver_inst [$driver getInst]
  set master [[$driver_inst getMaster] getName]
  if {![regexp {^(BUF|HB)} $master]} {
    error "clock_slew: $name is driven by $master, which this stage does not repair"
  }
  # The pins over the target and every load near one of them
  set group {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [location_um $iterm] x y
    foreach far $pins {
      lassign [location_um $far] fx fy
      if {abs($x - $fx) + abs($y - $fy) <= $group_um} {
        lappend group $iterm
        break
      }
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $group {
    lassign [location_um $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set group_x [expr {$sum_x / [llength $group]}]
  set group_y [expr {$sum_y / [llength $group]}]
  lassign [location_um $driver] driver_x driver_y
  set x [expr {($driver_x + $group_x) / 2}]
  set y [expr {($driver_y + $group_y) / 2}]
  set box [macro_box $x $y]
  if {[llength $box]} {
    lassign $box x1 y1 x2 y2
    if {$group_x < $x1} {
      set x [expr {$x1 - 0.5}]
    } elseif {$group_x > $x2} {
      set x [expr {$x2 + 0.5}]
    } elseif {$group_y < $y1} {
      set y [expr {$y1 - 0.5}]
    } else {
      set y [expr {$y2 + 0.5}]
    }
  }
  set load_pins {}
  foreach iterm $group {
    lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set loads_before [net_loads_count $net]
  set buffer_name clk_slew_$count
  # The insertion refuses a dont-touch net or load; both are marked again
  # once the repeater is in place.
  $net setDoNotTouch 0
  set touched {}
  foreach iterm $group {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend touched $inst
    }
  }
  # insert_buffer appends a number to both names.
  set inserted [insert_buffer -buffer_cell [get_lib_cells */$master] -net [get_nets $name] \
    -load_pins $load_pins -location [list $x $y] -buffer_name $buffer_name -net_name clk_slew_net_$count]
  set repeater [sta::sta_to_db_inst $inserted]
  if {$repeater eq "NULL" || ![string match ${buffer_name}* [$repeater getName]]} {
    error "clock_slew: no repeater $buffer_name after the insertion on $name"
  }
  set buffer_name [$repeater getName]
  set new_net [[$repeater findITerm Y] getNet]
  foreach inst $touched {
    $inst setDoNotTouch 1
  }
  foreach iterm $group {
    if {[$iterm getNet] ne $new_net} {
      error "clock_slew: [[$iterm getInst] getName] is not on the repeater's net after the insertion"
    }
  }
  puts $handle [format "%s: %s (%s) at (%.1f, %.1f) um drives %d of its %d loads, %d over the target, from (%.1f, %.1f) um; driver %s at (%.1f, %.1f) um" \
    $name $buffer_name $master $x $y [llength $group] $loads_before [llength $pins] \
    $group_x $group_y [$driver_inst getName] $driver_x $driver_y]
  lappend repeaters $repeater
  lappend reroute $net $new_net
  incr count
}

# The repeaters are legalized around the other cells, which stay, and get
# their supplies before they become dont-touch with the rest of the tree.
legalize_new_cells [concat $new_cells $repeaters]
global_connect
foreach inst [concat $new_cells $repeaters] {
  lassign [location_um [$inst findITerm Y]] x y
  puts $handle [format "%s legalized at (%.1f, %.1f) um" [$inst getName] $x $y]
  $inst setDoNotTouch 1
}
foreach net $reroute {
  $net setDoNotTouch 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $report_dir/${stage}_congestion.rpt
set violations [detail_route_and_write $stage $build_dir/5_3_clock_slew.odb]

# ----------------------------------------------------------------------------
# Extracted figures after the moves
# ----------------------------------------------------------------------------
extract_routed $build_dir/${stage}.spef
set slews_after [clock_pin_slews]
puts $handle ""
write_slews $handle "After, on the extraction of the rerouted database" $slews_after
dict for {name pins} $over {
  foreach iterm $pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    puts $handle [format "%s/%s now %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [pin_slew_ps $pin]]
  }
}
foreach iterm $block_pins {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts $handle [format "%s/%s now %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [pin_slew_ps $pin]]
}
puts $handle [format "repeaters %d, drivers resized %d, nets rerouted %d, routing violations %d" \
  $count [llength $resized] [llength [lsort -unique $reroute]] $violations]

# Every pin still over the target is listed; a macro's pin over the limit
# stops the stage.
set block_over_limit {}
foreach entry $slews_after {
  lassign $entry pin edge ps
  if {$ps <= $target_ps} {
    continue
  }
  set is_block [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
  puts $handle [format "still over the target: %s %.1f ps%s" [get_full_name $pin] $ps \
    [expr {$is_block ? " (macro)" : ""}]]
  if {$is_block && $ps > $limit_ps} {
    lappend block_over_limit [format "%s at %.1f ps" [get_full_name $pin] $ps]
  }
}
close $handle
if {[llength $block_over_limit]} {
  file delete $build_dir/5_3_clock_slew.odb
  error "clock_slew: macro clock pins over the $limit_ps ps limit after the repair: [join $block_over_limit {, }]"
}
report_slack_figures $stage func
