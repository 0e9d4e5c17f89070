# ============================================================================
# route_repair_top.tcl  Reroute of nets left with routing violations
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/routed_db.tcl
suppress_message STA 1111

read_db $::env(REPAIR_INPUT)
apply_routing_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets named by the last route
# ----------------------------------------------------------------------------
# REPAIR_REPORTS lists the routed sessions' violation reports in flow order;
# the last one that exists holds every violation left in the database. In
# R25 the first ECO session stopped with DRT-1231, and its second attempt
# stood at 222 violations through nine rounds; the next session's route
# cleared them. Should the last routed session end so, nothing after it
# routes. The wires of the nets named, and of every net on a cell that a
# violation names, are destroyed here and routed again from their guides.
#
# A violation against an obstruction (the keep-out's or a macro's) is one
# that the router keeps making: in R34 every route stage from the first ECO
# on put a via on the first M2 track above the keep-out, whose M3 enclosure
# ended 15 nm from the keep-out's obstruction, and a strip on M3 alone over
# that 15 nm gap left the via where it was, now as a short. Such a side is
# closed on every layer up to its next track (below).
set report ""
foreach candidate $::env(REPAIR_REPORTS) {
  if {[file exists $candidate]} {
    set report $candidate
  }
}
if {$report eq ""} {
  error "route_repair: none of the violation reports exists: $::env(REPAIR_REPORTS)"
}
set handle [open $report]
set text [read $handle]
close $handle
set listed [regexp -all -inline {violation type:} $text]
set sources [regexp -all -inline -line {^\s*srcs:(.*)$} $text]
if {[llength $sources] / 2 != [llength $listed]} {
  error "route_repair: $report lists [llength $listed] violations and [expr {[llength $sources] / 2}] source lines"
}
set boxes [regexp -all -inline -line \
  {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)\s*$} $text]
if {[llength $boxes] / 6 != [llength $listed]} {
  error "route_repair: $report lists [llength $listed] violations and [expr {[llength $boxes] / 6}] box lines"
}
puts "route_repair: [llength $listed] violations in $report"

set nets {}
set against {}
foreach {line names} $sources {line_box x1 y1 x2 y2 layer} $boxes {
  foreach source [regexp -all -inline {\S+} $names] {
    # An obstruction (the keep-out's or a macro's blockage) is named by its
    # kind alone; its shape stays, and the net beside it is rerouted.
    if {$source eq "obstruction:"} {
      lappend against [list $layer $x1 $y1 $x2 $y2]
      continue
    }
    if {![regexp {^(net|inst|iterm|bterm|obs):(.+)$} $source -> kind name]} {
      error "route_repair: source $source in $report does not parse"
    }
    switch $kind {
      net {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "route_repair: $report names net $name, which the database lacks"
        }
        if {[$net getSigType] ni {POWER GROUND}} {
          lappend nets $net
        }
      }
      inst {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          error "route_repair: $report names cell $name, which the database lacks"
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
          }
        }
      }
    }
  }
}
set nets [lsort -unique $nets]

# ----------------------------------------------------------------------------
# Sides of obstructions closed for the route
# ----------------------------------------------------------------------------
# The floorplan reaches the keep-out's obstructions out to the next vertical
# M3 track beyond its west and east edges, which closes the track on the
# edge to the router; its north edge lies between tracks. For a violation
# against an obstruction, the side of it that faces the violation is reached
# out in the same way here, for this route alone, on every layer that the
# obstruction covers: to the next track beyond the side of the lowest
# routing layer that has tracks across it (the log names the layer).
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(0.1 * $dbu)}]

# The first track of the lowest routing layer with tracks in the given axis
# (x or y) beyond a coordinate, upward (1) or downward (-1)
proc next_track {axis coordinate direction} {
  set block [ord::get_db_block]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      continue
    }
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    if {![llength $tracks]} {
      continue
    }
    set pitch_layer [$layer getName]
    if {$direction > 0} {
      foreach track [lsort -integer $tracks] {
        if {$track > $coordinate} {
          return [list $track $pitch_layer]
        }
      }
    } else {
      foreach track [lsort -integer -decreasing $tracks] {
        if {$track < $coordinate} {
          return [list $track $pitch_layer]
        }
      }
    }
  }
  error "route_repair: no routing track beyond $coordinate in $axis"
}

set strips {}
set closed {}
foreach violation [lsort -unique $against] {
  lassign $violation layer_name x1 y1 x2 y2
  lassign [lmap v [list $x1 $y1 $x2 $y2] {expr {round($v * $dbu)}}] vx1 vy1 vx2 vy2
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "route_repair: $report names layer $layer_name, which the technology lacks"
  }
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} {
      continue
    }
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ox1 oy1 ox2 oy2
    if {$vx1 > $ox2 + $reach || $vx2 < $ox1 - $reach || $vy1 > $oy2 + $reach || $vy2 < $oy1 - $reach} {
      continue
    }
    set found 1
    if {$vy1 >= $oy2} {
      lassign [next_track y $oy2 1] edge along
      set strip [list $ox1 $oy2 $ox2 $edge]
      set side north
    } elseif {$vy2 <= $oy1} {
      lassign [next_track y $oy1 -1] edge along
      set strip [list $ox1 $edge $ox2 $oy1]
      set side south
    } elseif {$vx1 >= $ox2} {
      lassign [next_track x $ox2 1] edge along
      set strip [list $ox2 $oy1 $edge $oy2]
      set side east
    } elseif {$vx2 <= $ox1} {
      lassign [next_track x $ox1 -1] edge along
      set strip [list $edge $oy1 $ox1 $oy2]
      set side west
    } else {
      error "route_repair: the violation at ($x1, $y1) on $layer_name lies inside an obstruction"
    }
    if {[list $side $ox1 $oy1 $ox2 $oy2] in $closed} {
      continue
    }
    lappend closed [list $side $ox1 $oy1 $ox2 $oy2]
    set layers {}
    foreach other [$block getObstructions] {
      set other_box [$other getBBox]
      if {[$other_box xMin] == $ox1 && [$other_box yMin] == $oy1 && [$other_box xMax] == $ox2 && [$other_box yMax] == $oy2} {
        lappend strips [odb::dbObstruction_create $block [$other_box getTechLayer] {*}$strip]
        lappend layers [[$other_box getTechLayer] getName]
      }
    }
    puts [format "route_repair: %s side of the obstruction reached out to the next %s track, %.3f, %.3f to %.3f, %.3f um, on %s" \
      $side $along {*}[lmap v $strip {expr {$v / double($dbu)}}] [join $layers {, }]]
  }
  if {!$found} {
    puts "route_repair: no obstruction of the block on $layer_name lies beside the violation at ($x1, $y1);\
      a macro's own obstruction stays as it is, and the net beside it is rerouted alone"
  }
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set destroyed 0
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "route_repair: $destroyed nets to reroute"

set violations_before [llength $listed]
set violations $violations_before
if {$destroyed} {
  detailed_route \
    -output_drc      $report_dir/5_6_route_repair_drc.rpt \
    -droute_end_iter 10 \
    -verbose         1
  set violations [drt::detailed_route_num_drvs]
}

foreach strip $strips {
  odb::dbObstruction_destroy $strip
}

set unrouted [unrouted_nets]
if {$unrouted} {
  error "route_repair: $unrouted signal nets have no wire after the detailed route"
}

set handle [open $report_dir/5_6_route_repair_summary.txt w]
puts $handle [format "%-22s %8s" report [file tail $report]]
puts $handle [format "%-22s %8d" violations_before $violations_before]
puts $handle [format "%-22s %8d" nets_rerouted $destroyed]
puts $handle [format "%-22s %8d" sides_closed [llength $closed]]
puts $handle [format "%-22s %8d" violations_after $violations]
close $handle
write_db $build_dir/5_6_route_repair.odb
