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
puts "route_repair: [llength $listed] violations in $report"

set nets {}
foreach {line names} $sources {
  foreach source [regexp -all -inline {\S+} $names] {
    # An obstruction (the keep-out's or a macro's blockage) is named by its
    # kind alone; its shape stays, and the net beside it is rerouted.
    if {$source eq "obstruction:"} {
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
    -output_drc      $report_dir/5_5_route_repair_drc.rpt \
    -droute_end_iter 10 \
    -verbose         1
  set violations [drt::detailed_route_num_drvs]
}

set unrouted [unrouted_nets]
if {$unrouted} {
  error "route_repair: $unrouted signal nets have no wire after the detailed route"
}

set handle [open $report_dir/5_5_route_repair_summary.txt w]
puts $handle [format "%-22s %8s" report [file tail $report]]
puts $handle [format "%-22s %8d" violations_before $violations_before]
puts $handle [format "%-22s %8d" nets_rerouted $destroyed]
puts $handle [format "%-22s %8d" violations_after $violations]
close $handle
write_db $build_dir/5_5_route_repair.odb
