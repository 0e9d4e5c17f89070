# ============================================================================
# clock_sinks_top.tcl  Falling-edge sinks of the top's pclk and clk_div2 trees
# ============================================================================
# The tree builder gives every clock sink the leaf nearest to it, whatever
# its active edge. On the routed top the falling edge reaches a pclk or
# clk_div2 leaf 40 to 57 ps after its rising edge, so a lockup latch, which
# opens on the falling edge, that hangs on a late leaf becomes the latest
# sink of its domain. In R34's routed top the latch lockup_6_46 took the late
# arrival of pclk 46 ps past every other pclk sink.
#
# Here every sink whose active edge is falling and whose late arrival at SS
# lies more than excess_ps past the latest rising-edge sink of its domain is
# moved to another leaf of the same tree: a net driven by a buffer, below
# the same clock gate, mux or pin, that clocks at least one register, whose
# driver lies within max_um of the sink, and whose arrival, with the sink's
# present wire, would be at most that latest rising-edge arrival. Of those
# the latest is taken, so that the sink's clock moves as little as it must.
# A sink with no such leaf is kept and listed. Both nets of a moved sink are
# routed again. The domains' spreads before and after, every move and the
# functional slack go to the stage's reports.
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/stage_reports.tcl
source $flow_dir/grt_top.tcl
source $flow_dir/routed_db.tcl
source $flow_dir/eco_route.tcl
suppress_message STA 1111

set corner [lindex $corners 0]
if {$corners ne "ss"} {
  error "clock_sinks: runs at SS alone, not $corners"
}
set stage 5_3_clock_sinks
set domains   {pclk clk_div2}
set excess_ps 5.0
set max_um    20.0

read_db $::env(SINKS_INPUT)
apply_dont_use
apply_parasitics
apply_routing_layers
protect_clock_network
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set unrouted [unrouted_nets]
if {$unrouted} {
  error "clock_sinks: $::env(SINKS_INPUT) is not detail-routed: $unrouted signal nets have no wire"
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# Late latency at SS, in ps, of one clock at a pin for a transition of the
# pin, as {source_edge ps} of the latest source edge; empty if none
proc late_latency {pin clock transition} {
  set vertex [lindex [$pin vertices] 0]
  set best {}
  dict for {key time} [::clock_arrival::edges $vertex $transition max] {
    lassign $key name scene source_edge
    if {$name ne $clock} {
      continue
    }
    set ps [expr {$time * 1e12}]
    if {![llength $best] || $ps > [lindex $best 1]} {
      set best [list $source_edge $ps]
    }
  }
  return $best
}

# Latency at the same pin for a given source edge, in ps; empty if none
proc latency_for {pin clock transition source_edge} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  dict for {key time} [::clock_arrival::edges $vertex $transition max] {
    lassign $key name scene edge
    if {$name eq $clock && $edge eq $source_edge} {
      set ps [expr {$time * 1e12}]
      if {$found eq "" || $ps > $found} {
        set found $ps
      }
    }
  }
  return $found
}

# Every register clock pin of the top with its active edge and the late
# latency of each domain: a list of {pin clock edge source_edge ps}
proc sink_latencies {} {
  sta::worst_slack_cmd max
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
    if {$edge eq ""} {
      continue
    }
    foreach clock $::domains {
      set latency [late_latency $pin $clock $edge]
      if {[llength $latency]} {
        lappend sinks [list $pin $clock $edge {*}$latency]
      }
    }
  }
  return $sinks
}

# Earliest, latest and latest rising-edge late latency of each domain
proc domain_figures {sinks} {
  set figures {}
  foreach sink $sinks {
    lassign $sink pin clock edge source_edge ps
    if {![dict exists $figures $clock]} {
      dict set figures $clock [dict create low $ps high $ps rise_high -1e9 count 0]
    }
    set entry [dict get $figures $clock]
    dict set entry low  [expr {min([dict get $entry low], $ps)}]
    dict set entry high [expr {max([dict get $entry high], $ps)}]
    if {$edge eq "rise"} {
      dict set entry rise_high [expr {max([dict get $entry rise_high], $ps)}]
    }
    dict incr entry count
    dict set figures $clock $entry
  }
  return $figures
}

# The net at which a clock net's chain of buffers starts: the output of the
# first cell up the tree that is not a buffer, or a block pin's net
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

proc location_um {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Nets driven by a buffer that clock at least one register, by tree root
proc leaf_nets {} {
  set leaves {}
  foreach pin [sta::all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict set leaves [[tree_root $net] getName] [$net getName] $net
  }
  return $leaves
}

proc write_domains {handle title figures} {
  puts $handle $title
  puts $handle [format "  %-9s %6s %9s %9s %14s %9s" domain sinks "min ps" "max ps" "rising max ps" "skew ps"]
  dict for {clock entry} $figures {
    puts $handle [format "  %-9s %6d %9.1f %9.1f %14.1f %9.1f" $clock [dict get $entry count] \
      [dict get $entry low] [dict get $entry high] [dict get $entry rise_high] \
      [expr {[dict get $entry high] - [dict get $entry low]}]]
  }
}

# ----------------------------------------------------------------------------
# Sinks past their domain's rising edge
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_routed $build_dir/${stage}_before.spef
# Read after the SPEF, as in the ECO sessions (flow/eco_top.tcl)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set sinks_before [sink_latencies]
set before [domain_figures $sinks_before]
set leaves [leaf_nets]

set moves {}
set kept {}
foreach sink $sinks_before {
  lassign $sink pin clock edge source_edge ps
  set limit [dict get $before $clock rise_high]
  if {$edge ne "fall" || $ps <= $limit + $excess_ps} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst  [$iterm getInst]
  set net   [$iterm getNet]
  set driver_pin [get_pins [[[$net getFirstOutput] getInst] getName]/Y]
  set wire_ps [expr {$ps - [latency_for $driver_pin $clock $edge $source_edge]}]
  set root [[tree_root $net] getName]
  lassign [location_um $inst] sink_x sink_y
  set best {}
  if {[dict exists $leaves $root]} {
    dict for {name leaf} [dict get $leaves $root] {
      if {$name eq [$net getName]} {
        continue
      }
      set leaf_driver [[$leaf getFirstOutput] getInst]
      lassign [location_um $leaf_driver] x y
      set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
      if {$distance > $max_um} {
        continue
      }
      set at [latency_for [get_pins [$leaf_driver getName]/Y] $clock $edge $source_edge]
      if {$at eq ""} {
        continue
      }
      set predicted [expr {$at + $wire_ps}]
      if {$predicted <= $limit && (![llength $best] || $predicted > [lindex $best 1])} {
        set best [list $leaf $predicted $distance]
      }
    }
  }
  if {![llength $best]} {
    lappend kept [list [get_full_name $pin] $clock $ps $limit]
    continue
  }
  lappend moves [list $iterm $clock $ps $net {*}$best]
}

# ----------------------------------------------------------------------------
# Moves and route
# ----------------------------------------------------------------------------
set handle [open $report_dir/${stage}.txt w]
puts $handle "Falling-edge sinks more than $excess_ps ps past the latest rising-edge sink of"
puts $handle "their domain, late arrival at SS on the extraction of the input database, moved"
puts $handle "to a leaf of the same tree within $max_um um ([file tail $::env(SINKS_INPUT)])"
puts $handle ""
write_domains $handle "Before" $before
puts $handle ""
if {![llength $moves]} {
  puts $handle "No sink moved."
}
foreach move $moves {
  lassign $move iterm clock ps net leaf predicted distance
  puts $handle [format "moved %s/%s (%s) from %s at %.1f ps to %s, %.1f ps predicted, driver %.1f um away" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $clock [$net getName] $ps [$leaf getName] \
    $predicted $distance]
}
foreach entry $kept {
  lassign $entry name clock ps limit
  puts $handle [format "kept %s (%s) at %.1f ps: no leaf within %.1f um reaches it by %.1f ps" \
    $name $clock $ps $max_um $limit]
}

if {![llength $moves]} {
  close $handle
  write_db $build_dir/5_3_clock_sinks.odb
  exit
}

flush $handle
global_route -start_incremental
set reroute {}
foreach move $moves {
  lassign $move iterm clock ps net leaf
  foreach changed [list $net $leaf] {
    $changed setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $leaf
  foreach changed [list $net $leaf] {
    $changed setDoNotTouch 1
    lappend reroute $changed
  }
}
set rerouted 0
foreach net [lsort -unique $reroute] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $report_dir/${stage}_congestion.rpt
set violations [detail_route_and_write $stage $build_dir/5_3_clock_sinks.odb]

# ----------------------------------------------------------------------------
# Extracted figures after the moves
# ----------------------------------------------------------------------------
extract_routed $build_dir/${stage}.spef
set after [domain_figures [sink_latencies]]
puts $handle ""
write_domains $handle "After, on the extraction of the rerouted database" $after
foreach move $moves {
  lassign $move iterm clock ps net leaf predicted
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set now [late_latency $pin $clock fall]
  puts $handle [format "%s/%s now %.1f ps (predicted %.1f)" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [lindex $now 1] $predicted]
}
puts $handle [format "nets rerouted %d, routing violations %d" $rerouted $violations]
close $handle
report_slack_figures $stage func
