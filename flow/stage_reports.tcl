# ============================================================================
# stage_reports.tcl  Slack, clock tree and hold-fix reports of a stage
# ============================================================================

# ----------------------------------------------------------------------------
# Slack per corner
# ----------------------------------------------------------------------------
# Writes STAGE_MODE_slack.txt with the worst and total negative slack of
# setup and hold at each corner, in ps, and the worst paths beside it.
proc report_slack_figures {stage mode} {
  set handle [open $::report_dir/${stage}_${mode}_slack.txt w]
  puts $handle [format "%-8s %-6s %10s %12s %10s" corner check wns_ps tns_ps violators]
  foreach scene [sta::scenes] {
    foreach {check side} {setup max hold min} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
      set violators [llength [violating_endpoints $scene $side]]
      puts $handle [format "%-8s %-6s %10.1f %12.1f %10s" $scene $check $worst $total $violators]
    }
  }
  close $handle

  set setup_scene [lindex [sta::scenes] 0]
  set hold_scene  [lindex [sta::scenes] end]
  report_checks -path_delay max -scenes $setup_scene -group_path_count 10 \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 \
    > $::report_dir/${stage}_${mode}_setup.txt
  report_checks -path_delay min -scenes $hold_scene -group_path_count 10 \
    -format full_clock_expanded -digits 1 > $::report_dir/${stage}_${mode}_hold.txt
}

# Endpoints that miss, counted for one corner and side
proc violating_endpoints {scene side} {
  set missing {}
  set paths [find_timing_paths -path_delay $side -scenes $scene \
               -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  foreach path $paths {
    lappend missing [get_full_name [$path pin]]
  }
  return [lsort -unique $missing]
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Insertion delay from the clk_dsp pin to every flop, midway between early
# and late arrival as the port budgets take it, and its spread per corner.
proc report_clock_figures {stage} {
  lassign [::clock_arrival::measure clk_dsp] name pins means
  if {![dict size $means]} {
    error "report_clock_figures: clk_dsp has no propagated arrival"
  }
  set handle [open $::report_dir/${stage}_clock.txt w]
  puts $handle [format "%-8s %8s %10s %10s %10s %10s" corner sinks min_ps mean_ps max_ps skew_ps]
  dict for {corner mean} $means {
    set times {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        lappend times [dict get $corners $corner]
      }
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $handle [format "%-8s %8d %10.1f %10.1f %10.1f %10.1f" $corner [llength $times] \
      [expr {$low * 1e12}] [expr {$mean * 1e12}] [expr {$high * 1e12}] [expr {($high - $low) * 1e12}]]
  }

  set block [ord::get_db_block]
  set buffers 0
  set buffer_area 0.0
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      set master [$inst getMaster]
      incr buffers
      set buffer_area [expr {$buffer_area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  puts $handle ""
  puts $handle [format "%-22s %10d" tree_cells $buffers]
  puts $handle [format "%-22s %10.2f" tree_area_um2 $buffer_area]
  close $handle
  report_clock_skew -digits 1 >> $::report_dir/${stage}_clock.txt
}

# ----------------------------------------------------------------------------
# Hold-fix cells by class
# ----------------------------------------------------------------------------
# Each hold cell is classed by the endpoints that it delays, found through
# any chain of buffers: the capture-bus ports (the SRAM data and enable pins
# at the top), scan (SI pins and scan_out), or other paths. The partition has
# one clock, so it has no domain crossings.
proc hold_endpoints {net {depth 0}} {
  set found {}
  if {$depth > 50} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    lappend found port:[$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[hold_endpoints [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend found pin:[[$iterm getMTerm] getName]
    }
  }
  return $found
}

proc hold_class {endpoints} {
  if {![llength $endpoints]} {
    return unknown
  }
  foreach endpoint $endpoints {
    if {[regexp {^port:(cap_valid|cap_data|det_valid)} $endpoint]} {
      return capture_bus
    }
  }
  foreach endpoint $endpoints {
    if {$endpoint eq "pin:SI" || [string match port:scan_out* $endpoint]} {
      return scan
    }
  }
  return other
}

proc report_hold_fix {stage} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set counts [dict create capture_bus 0 domain_crossings 0 scan 0 other 0 unknown 0]
  set areas  [dict create capture_bus 0.0 domain_crossings 0.0 scan 0.0 other 0.0 unknown 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    set class [expr {$net eq "NULL" ? "unknown" : [hold_class [hold_endpoints $net]]}]
    dict incr counts $class
    dict set areas $class [expr {[dict get $areas $class] + $area}]
  }

  set handle [open $::report_dir/${stage}_holdfix.txt w]
  puts $handle [format "%-18s %8s %10s %9s" class cells area_um2 share_pct]
  set total_cells 0
  set total_area 0.0
  foreach class {capture_bus domain_crossings scan other unknown} {
    set area [dict get $areas $class]
    puts $handle [format "%-18s %8d %10.2f %9.2f" $class [dict get $counts $class] $area \
      [expr {100.0 * $area / $cell_area}]]
    incr total_cells [dict get $counts $class]
    set total_area [expr {$total_area + $area}]
  }
  puts $handle [format "%-18s %8d %10.2f %9.2f" total $total_cells $total_area \
    [expr {100.0 * $total_area / $cell_area}]]
  puts $handle ""
  puts $handle [format "%-18s %19.2f" cell_area_um2 $cell_area]
  puts $handle [format "%-18s %19.2f" budget_pct 8.0]
  close $handle
  if {[dict get $counts unknown]} {
    error "report_hold_fix: [dict get $counts unknown] hold cells drive no endpoint"
  }
}
