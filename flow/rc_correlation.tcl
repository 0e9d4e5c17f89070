# ============================================================================
# rc_correlation.tcl  Estimated against extracted wire parasitics, one session
# ============================================================================
# RC_SOURCE=estimate reads RC_DB (a global-routed database) and estimates
# its parasitics from the global route, with the signal capacitance scaled
# by RC_SCALE if it is set, else by the level's signal_cap_scale. RC_SOURCE=extracted
# reads RC_DB (the detail-routed database of the same netlist) with RC_SPEF,
# its extraction. Both write the setup and hold slack of the functional
# mode at the session's one corner, and, for every signal and clock net
# with one driver, 2 to 80 pins and at least 2 fF of wire (1 fF in the
# extracted session), its load count, wire capacitance (fF), worst wire
# delay from driver to load (ps) and worst load slew (ps).
# rc_correlation.py compares the tables.
source [file join [file dirname [info script]] common.tcl]
suppress_message STA 1111

foreach name {RC_SOURCE RC_DB RC_OUT} {
  if {![info exists ::env($name)]} {
    error "rc_correlation: $name is not set"
  }
}
set source $::env(RC_SOURCE)
if {$source ni {estimate extracted}} {
  error "rc_correlation: RC_SOURCE $source is not estimate or extracted"
}
foreach file [concat [list $::env(RC_DB)] [expr {$source eq "extracted" ? [list $::env(RC_SPEF)] : {}}]] {
  if {![file isfile $file]} {
    error "rc_correlation: missing input $file"
  }
}
if {[llength $corners] != 1} {
  error "rc_correlation: one corner a session, not $corners"
}

read_db $::env(RC_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
if {$source eq "estimate"} {
  if {![grt::have_routes]} {
    error "rc_correlation: $::env(RC_DB) holds no global route"
  }
  if {[info exists ::env(RC_SCALE)]} {
    set ::signal_cap_scale $::env(RC_SCALE)
  } elseif {![info exists ::signal_cap_scale]} {
    set ::signal_cap_scale 1.0
  }
  apply_parasitics
  apply_routing_layers
  estimate_parasitics -global_routing
} else {
  read_spef $::env(RC_SPEF)
}

set handle [open $::env(RC_OUT) w]
puts $handle "# rc_correlation.tcl: $source, [file tail $::env(RC_DB)], corner $corners[expr {$source eq {estimate} ? ", signal capacitance x $::signal_cap_scale" : ""}]"
set scene [sta::cmd_scene]
foreach {check side} {setup max hold min} {
  puts $handle [format "slack %s wns_ps %.2f tns_ps %.2f" $check \
    [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
}

# The extracted table reaches lower, so that a net that the estimate lists
# is not lost where extraction gives it a little less wire.
set min_wire [expr {$source eq "estimate" ? 2.0 : 1.0}]
set nets 0
foreach net [get_nets *] {
  set wire [expr {[$net wire_capacitance $scene max] * 1e15}]
  if {$wire < $min_wire} {
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] < 2 || [llength $pins] > 80} {
    continue
  }
  set drivers {}
  set loads {}
  foreach pin $pins {
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
    } else {
      lappend loads $pin
    }
  }
  if {[llength $drivers] != 1 || ![llength $loads]} {
    continue
  }
  set start [get_property [lindex $drivers 0] arrival_max_rise]
  set delay 0.0
  set slew  0.0
  foreach load $loads {
    set arrival [get_property $load arrival_max_rise]
    set load_slew [get_property $load slew_max_rise]
    # Unclocked or constant pins have no finite arrival and are left out.
    if {![string is double -strict $arrival] || ![string is double -strict $start] ||
        abs($arrival) > 1e6 || abs($start) > 1e6} {
      continue
    }
    set delay [expr {max($delay, $arrival - $start)}]
    if {[string is double -strict $load_slew] && abs($load_slew) < 1e6} {
      set slew [expr {max($slew, $load_slew)}]
    }
  }
  puts $handle [format "net %s %d %.2f %.2f %.1f" [get_full_name $net] [llength $loads] $wire $delay $slew]
  incr nets
}
close $handle
puts "rc_correlation: $nets nets written to $::env(RC_OUT)"
