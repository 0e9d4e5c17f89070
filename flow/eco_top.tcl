# ============================================================================
# eco_top.tcl  Top post-route timing ECO, one corner a session
# ============================================================================
# Each corner is repaired alone, as in the hold sessions, because with both
# loaded the fast corner takes the slow corner's clk_div2 latency. The
# functional sessions repair hold, and at SS also slew and setup. The shift
# sessions repair hold only, guarding setup at the shift period, since in
# shift the configuration and held-result crossings are timed on clk_dsp.
# The clock network is dont-touch in every session (clock_protect.tcl). A session
# may run more than once; ECO_STAGE names its reports.
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/stage_reports.tcl
source $flow_dir/cts_top.tcl
source $flow_dir/grt_top.tcl
source $flow_dir/routed_db.tcl
suppress_message STA 1111

set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "eco_top: one corner a session, not $corners"
}
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
if {$mode ni {func shift}} {
  error "eco_top: mode $mode is not func or shift"
}
if {[info exists ::env(ECO_STAGE)]} {
  set stage $::env(ECO_STAGE)
} else {
  set stage [expr {$mode eq "func" ? "5_3_eco_$corner" : "5_3_eco_shift_$corner"}]
}

read_db $::env(ECO_INPUT)

# The partition's FF timing view was optimistic on its inputs from top
# registers: on R16 it gave +32.0 ps of hold slack from cfg_thresh[4]_reg
# into u_part0, where the flat run through the partition's own netlist and
# SPEF gave -12.2 ps, and on R24's outputs it read 8 to 48 ps above flat
# timing on the 20 worst such paths. The views were built without wires
# (CR-10). Built with the partition's extracted wires read back, the view
# came within -6.8 to +8.5 ps of flat timing on the same 20 paths. The FF
# sessions hold the partitions' clock pins to a hold uncertainty of 20 ps in
# place of 10 ps, which covers that 8.5 ps. This is the flow's own setting;
# the constraints are unchanged.
set partition_hold_uncertainty_ps 20
apply_dont_use
apply_parasitics
apply_routing_layers
protect_clock_network

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# Worst and total negative slack at the session's corner, in ps
proc slack_figures {} {
  set scene [lindex [sta::scenes] 0]
  set figures {}
  foreach {check side} {setup max hold min} {
    dict set figures ${check}_wns [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
    dict set figures ${check}_tns [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
  }
  return $figures
}

proc placement_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] \
      [$inst getPlacementStatus]]
  }
  return $state
}

# The pins of each net by instance, master, location and pin. The pin name
# is part of it because a pin swap moves a net within one instance.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getOrigin] \
        [$inst getOrient] [[$iterm getMTerm] getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# The functional mode holds scan_en at 0, and the shift mode times it as
# data. Slew misses are counted, and its nets repaired, with the case lifted.
proc lift_scan_en_case {} {
  if {$::mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
  }
}

proc restore_scan_en_case {} {
  if {$::mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  }
}

proc slew_violations {} {
  lift_scan_en_case
  set count [sta::max_slew_violation_count]
  restore_scan_en_case
  return $count
}

proc write_summary {figures} {
  set handle [open $::report_dir/${::stage}_summary.txt w]
  dict for {name value} $figures {
    if {[string is double -strict $value]} {
      set value [format %.1f $value]
    }
    puts $handle [format "%-24s %12s" $name $value]
  }
  close $handle
}

# ----------------------------------------------------------------------------
# Extracted timing before repair
# ----------------------------------------------------------------------------
set unrouted [unrouted_nets]
if {$unrouted} {
  error "$::env(ECO_INPUT) is not detail-routed: $unrouted signal nets have no wire"
}

define_process_corner -ext_model_index 0 X
extract_routed $build_dir/${stage}_unrepaired.spef

# The constraints are read after the SPEF: their port budgets take as
# reference the register nearest the mean clock arrival, and only the
# extracted wires give that mean. OpenSTA cannot replace an input delay that
# has a reference pin, so they are read once, and the second extraction
# keeps that reference.
set ::clock_tree_built 1
read_constraints [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
set_propagated_clock [all_clocks]
if {$corner eq "ff"} {
  set_clock_uncertainty -hold $partition_hold_uncertainty_ps [get_pins u_part*/clk_dsp]
}
report_slack_figures ${stage}_unrepaired $mode
set before [slack_figures]

set slew_before  [slew_violations]
set repair_slew  [expr {$mode eq "func" && $corner eq "ss" && $slew_before > 0}]
set repair_setup [expr {$mode eq "func" && $corner eq "ss" && [dict get $before setup_wns] < 0}]
set repair_hold  [expr {[dict get $before hold_wns] < 0}]
if {!$repair_slew && !$repair_setup && !$repair_hold} {
  puts "eco_top: nothing misses at $corner, the database is written unchanged"
  write_summary [dict create \
    result               unchanged \
    cells_added          0 \
    cells_removed        0 \
    cells_resized        0 \
    nets_rerouted        0 \
    access_nets_rerouted 0 \
    drc_violations       not_routed \
    setup_wns_before_ps  [dict get $before setup_wns] \
    setup_wns_after_ps   [dict get $before setup_wns] \
    setup_tns_before_ps  [dict get $before setup_tns] \
    setup_tns_after_ps   [dict get $before setup_tns] \
    hold_wns_before_ps   [dict get $before hold_wns] \
    hold_wns_after_ps    [dict get $before hold_wns] \
    hold_tns_before_ps   [dict get $before hold_tns] \
    hold_tns_after_ps    [dict get $before hold_tns] \
    slew_violations_before $slew_before \
    slew_violations_after  $slew_before]
  write_db $build_dir/5_3_eco.odb
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
global_route -start_incremental
set instances_before [placement_state]
set nets_before      [net_signatures]

if {$repair_slew} {
  lift_scan_en_case
  repair_design -slew_margin $eco_slew_margin_pct -cap_margin $capacitance_margin_pct
  restore_scan_en_case
}
if {$repair_setup} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {$mode eq "func"} {
  repair_timing -hold -hold_margin $hold_margin
} else {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
}

# Cells that the repair left as they were are locked, not those it resized,
# since a resized cell that cannot move would overlap its neighbours.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $instances_before $name]} {
    continue
  }
  lassign [dict get $instances_before $name] master origin status
  if {$status eq "PLACED" && [[$inst getMaster] getName] eq $master && [$inst getOrigin] eq $origin} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
set instances_after [placement_state]
set cells_added   0
set cells_resized 0
dict for {name state} $instances_after {
  if {![dict exists $instances_before $name]} {
    incr cells_added
  } elseif {[lindex [dict get $instances_before $name] 0] ne [lindex $state 0]} {
    incr cells_resized
  }
}
set cells_removed [expr {[dict size $instances_before] + $cells_added - [dict size $instances_after]}]

set nets_after [net_signatures]
set nets_rerouted 0
dict for {name pins} $nets_after {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} {
    continue
  }
  incr nets_rerouted
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_top: $cells_added cells added, $cells_resized resized, $cells_removed removed, $nets_rerouted nets to reroute"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
global_route -end_incremental -allow_congestion \
  -congestion_report_file $report_dir/${stage}_congestion.rpt

# The router can stop with DRT-1231 (a pin without an access point) on a net
# that the repair did not touch. The wires of the nets named are destroyed
# and the route is run again, at most twice.
set route_rounds 10
set route_log    $report_dir/${stage}_route.log
set route_command [list detailed_route \
  -output_drc      $report_dir/${stage}_drc.rpt \
  -droute_end_iter $route_rounds \
  -verbose         1]
set access_nets_rerouted 0
set attempts 0
while {[catch {tee -file $route_log $route_command} message]} {
  incr attempts
  if {$message ne "DRT-1231" || $attempts > 2} {
    error "eco_top: detailed route failed ($message) after $attempts attempts"
  }
  set handle [open $route_log]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    if {[string match PIN/* $pin]} {
      set term [$block findBTerm [string range $pin 4 end]]
    } else {
      set split [string last / $pin]
      set inst  [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      set term  [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$split + 1}] end]]}]
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "eco_top: DRT-1231 names $pin, which has no net"
    }
    lappend nets [$term getNet]
  }
  if {![llength $nets]} {
    error "eco_top: DRT-1231 without a pin name in $route_log"
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr access_nets_rerouted
    }
  }
  puts "eco_top: DRT-1231, $access_nets_rerouted nets rerouted for pin access"
}
set violations [drt::detailed_route_num_drvs]

set unrouted [unrouted_nets]
if {$unrouted} {
  error "eco_top: $unrouted signal nets have no wire after the detailed route"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Extracted timing after repair
# ----------------------------------------------------------------------------
extract_routed $build_dir/${stage}.spef
report_slack_figures $stage $mode
set after [slack_figures]
set slew_after [slew_violations]

# ----------------------------------------------------------------------------
# Result kept or discarded
# ----------------------------------------------------------------------------
# A session whose repair leaves a figure of its own mode and corner worse
# than it found it, and none better, writes its input unchanged. In R26
# the fifth and sixth sessions (func, SS) each found two nets over the slew
# limit, sized buffers for them with no wire (EST-0027) and put BUFx2
# buffers at both ends of a 187 um net: setup went from +9.8 to -42.0 and
# then -79.4 ps, with four slew pins before and after. A worse setup or
# hold figure is one below both zero and its figure before; slew counts
# pins over the limit. Tolerance 0.5 ps.
proc compare_figures {before after slew_before slew_after} {
  set worse  {}
  set better {}
  foreach check {setup hold} {
    set was [dict get $before ${check}_wns]
    set now [dict get $after ${check}_wns]
    if {$now < min($was, 0.0) - 0.5} {
      lappend worse $check
    } elseif {$was < 0.0 && $now > $was + 0.5} {
      lappend better $check
    }
  }
  if {$slew_after > $slew_before} {
    lappend worse slew
  } elseif {$slew_after < $slew_before} {
    lappend better slew
  }
  return [list $worse $better]
}
lassign [compare_figures $before $after $slew_before $slew_after] worse better
set result [expr {[llength $worse] && ![llength $better] ? "discarded" : "kept"}]

write_summary [dict create \
  result               $result \
  cells_added          $cells_added \
  cells_removed        $cells_removed \
  cells_resized        $cells_resized \
  nets_rerouted        $nets_rerouted \
  access_nets_rerouted $access_nets_rerouted \
  drc_violations       $violations \
  setup_wns_before_ps  [dict get $before setup_wns] \
  setup_wns_after_ps   [dict get $after setup_wns] \
  setup_tns_before_ps  [dict get $before setup_tns] \
  setup_tns_after_ps   [dict get $after setup_tns] \
  hold_wns_before_ps   [dict get $before hold_wns] \
  hold_wns_after_ps    [dict get $after hold_wns] \
  hold_tns_before_ps   [dict get $before hold_tns] \
  hold_tns_after_ps    [dict get $after hold_tns] \
  slew_violations_before $slew_before \
  slew_violations_after  $slew_after]
if {$result eq "discarded"} {
  # The route repair reads the last routed session's violation report, which
  # must describe the database that goes on.
  file rename -force $report_dir/${stage}_drc.rpt $report_dir/${stage}_discarded_drc.txt
  file copy -force $::env(ECO_INPUT) $build_dir/5_3_eco.odb
  puts "eco_top: [join $worse {, }] worse and nothing better, the input database is written unchanged"
  exit
}
if {$violations} {
  puts "eco_top: $violations routing violations are left"
}
write_db $build_dir/5_3_eco.odb
