# ============================================================================
# flat_timing.tcl  Flat timing and clock tree across both levels
# ============================================================================
# Run as: sta -no_init -exit checks/flat_timing.tcl, with FLAT_MODE (func or
# shift), FLAT_CORNER (SS or FF), FLAT_PART_DIR, FLAT_TOP_DIR and FLAT_OUT
# set, one corner per session. checks/flat.mk runs every session.
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flat_timing: $name is not set"
  }
  return $default
}

set mode     [setting FLAT_MODE]
set corner   [setting FLAT_CORNER]
set part_dir [setting FLAT_PART_DIR]
set top_dir  [setting FLAT_TOP_DIR]
set out_dir  [setting FLAT_OUT]
set root     [file normalize [file join [file dirname [info script]] ..]]
file mkdir $out_dir

if {$mode ni {func shift}} {
  error "flat_timing: FLAT_MODE is func or shift, not $mode"
}
if {$corner ni {SS FF}} {
  error "flat_timing: FLAT_CORNER is SS or FF, not $corner"
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Skew and insertion are judged in the functional mode at SS. A limit can
# be tightened from the environment to see the check fail, never relaxed.
proc limit {name target} {
  set value [setting $name $target]
  if {![string is double -strict $value] || $value > $target} {
    error "flat_timing: $name may only tighten the limit of $target ps, not set $value"
  }
  return $value
}
set skew_limit      [limit FLAT_SKEW_PS 100]
set insertion_limit [dict create \
  clk_dsp  [limit FLAT_DSP_INSERTION_PS 600] \
  clk_div2 [limit FLAT_DIV2_INSERTION_PS 720]]
set domains [expr {$mode eq "func" ? {clk_dsp clk_div2 pclk} : {clk_dsp}}]
set judge_clocks [expr {$mode eq "func" && $corner eq "SS"}]
set partitions {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}
set sram_cell fakeram7_64x256

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set failures 0
set figures [open $out_dir/figures.txt w]
proc figure {key value} {
  puts $::figures "$key $value"
  flush $::figures
}
proc verdict {name ok detail} {
  set word [expr {$ok ? "PASS" : "FAIL"}]
  puts "check $name: $word  $detail"
  figure check "$name $word $detail"
  if {!$ok} {
    incr ::failures
  }
}
proc ps {value} {
  format %.1f $value
}

# Messages of a step are caught and shown, and any warning fails the step,
# because a name that matches nothing only gives a warning in OpenSTA.
proc quiet_step {name script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    verdict $name 0 $message
  } else {
    set warnings [regexp -all -line {^(Warning|Error)} $text]
    verdict $name [expr {$warnings == 0}] "$warnings warnings"
  }
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set part_netlist $part_dir/layout/final.v
set part_spef    $part_dir/parasitics/$corner.spef
set top_netlist  $top_dir/layout/final.v
set top_spef     $top_dir/parasitics/$corner.spef
set allow_no_top_spef [setting FLAT_ALLOW_NO_TOP_SPEF 0]

set missing {}
foreach input [list $part_netlist $part_spef $top_netlist $top_spef] {
  if {![file exists $input]} {
    lappend missing $input
  }
}
if {$missing eq [list $top_spef] && $allow_no_top_spef} {
  set top_spef ""
} elseif {[llength $missing]} {
  error "flat_timing: missing input [join $missing {, }]"
}
figure mode   $mode
figure corner $corner
foreach input [list $part_netlist $part_spef $top_netlist $top_spef] {
  if {$input ne ""} {
    figure input "[file normalize $input] [file size $input]"
  }
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# Every Vt flavour of the kit at this corner, and the SRAM, whose Liberty is
# typical only. The releases are those of the flow's own library list.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  dict for {group release} $releases {
    set found [glob -nocomplain $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib{,.gz}]
    if {[llength $found] != 1} {
      error "flat_timing: expected one $group $vt $corner Liberty of $release in $nldm, found [llength $found]"
    }
    lappend liberty_files [lindex $found 0]
  }
}

# The condition on the clock gates' falling CLK to GCLK arc is removed in a
# copy of each SEQ library. It holds whenever ENA or SE is tied to 1, and
# OpenSTA then disables the gate's unconditional arc, the only one with a
# rising edge, which leaves the reference registers without a clock in shift.
set gate_arc {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
file mkdir $out_dir/liberty
foreach index [lsearch -all $liberty_files *_SEQ_*] {
  set original [lindex $liberty_files $index]
  set channel [open $original rb]
  set text [read $channel]
  close $channel
  if {[string match *.gz $original]} {
    set text [zlib gunzip $text]
  }
  if {![regsub -all $gate_arc $text {\1} text]} {
    error "flat_timing: no conditional clock gate arc in $original"
  }

  set copy $out_dir/liberty/[regsub {\.gz$} [file tail $original] {}]
  set channel [open $copy wb]
  puts -nonewline $channel $text
  close $channel
  lset liberty_files $index $copy
}

if {![file exists $nldm/$sram_cell.lib]} {
  error "flat_timing: missing input $nldm/$sram_cell.lib"
}
lappend liberty_files $nldm/$sram_cell.lib

# The kit's simple cells carry timing groups on output ports (message 1212),
# which OpenSTA ignores.
suppress_msg 1212
foreach liberty $liberty_files {
  read_liberty $liberty
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
quiet_step link {
  read_verilog $part_netlist
  read_verilog $top_netlist
  link_design acq_top
}

set unlinked {}
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical] \
        || [get_property $cell ref_name] ne "acq_part"} {
    lappend unlinked $partition
  }
}
verdict partitions [expr {![llength $unlinked]}] \
  "[expr {[llength $partitions] - [llength $unlinked]}] of [llength $partitions] acq_part instances hold the partition netlist"

set srams [get_cells -quiet -hierarchical -filter "ref_name == $sram_cell" *]
verdict srams [expr {[llength $srams] == 8}] "[llength $srams] $sram_cell instances"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {$top_spef ne ""} {
  quiet_step top_parasitics {
    read_spef $top_spef
  }
} else {
  verdict top_parasitics 0 "development run without $top_dir/parasitics/$corner.spef, so no figure below is a result"
}
foreach partition $partitions {
  quiet_step parasitics_$partition {
    read_spef -path $partition $part_spef
  }
}

# A driver left unannotated only counts when it has a load in the timing
# graph. The clock tree's dummy loads (clkload*) and unused ports have none.
# The report indents a partial driver's unannotated loads one step further.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set channel [open $out_dir/annotation.rpt w]
puts -nonewline $channel $annotation
close $channel
set unannotated 0
set listed 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> line]} {
    continue
  }
  incr listed
  if {$top_spef eq "" && ![string match u_part*/* $line]} {
    continue
  }
  if {[string first / $line] < 0} {
    set driver [sta::get_port_pin [get_ports $line]]
  } else {
    set driver [get_pins $line]
  }
  set vertex [lindex [$driver vertices] 0]
  set edges [$vertex out_edge_iterator]
  if {[$edges has_next]} {
    incr unannotated
  }
  $edges finish
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> drivers] \
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] \
      || $drivers + $partial != $listed} {
  error "flat_timing: can't read the parasitic annotation report"
}
figure unannotated_drivers $unannotated
verdict annotation [expr {$unannotated == 0}] \
  "$unannotated loaded drivers without parasitics ([expr {$drivers + $partial}] listed)"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The top's SDC is read unchanged. Its clk_dsp reaches every partition flop
# through the partition's clk_dsp pin, so the partition's own SDC adds
# nothing, and its port budgets fall away because the ports are inner pins.
# at_mean_arrival then takes the mean over the flops of both levels.
set ::clock_tree_built 1
set sdc_file $root/constraints/acq_top.$mode.sdc
if {![file exists $sdc_file]} {
  error "flat_timing: missing input $sdc_file"
}
quiet_step constraints {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
figure clocks [join $clocks ,]
verdict clocks [expr {[lsort $domains] eq $clocks}] \
  "[join $clocks { }] defined, [join $domains { }] expected"

# Registers without a clock, loops, broken generated clocks and untimed
# endpoints fail the run. Pins with several clocks are only reported,
# because OpenSTA's clock network counts clk_dsp at the pclk flops behind
# the test mux although case analysis blocks it there.
sta::redirect_string_begin
check_setup -verbose -no_clock -loops -generated_clocks
set setup_text [sta::redirect_string_end]
set issues [regexp -all -line {^Warning} $setup_text]
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_text [sta::redirect_string_end]
sta::redirect_string_begin
check_setup -verbose -multiple_clock
set multiple_text [sta::redirect_string_end]
set channel [open $out_dir/check_setup.rpt w]
puts -nonewline $channel $setup_text$unconstrained_text$multiple_text
close $channel
verdict check_setup [expr {$issues == 0}] "$issues kinds of unclocked registers, loops or generated clock faults"
foreach line [regexp -all -inline -line {^Warning: There are \d+ .*$} $multiple_text] {
  puts "report check_setup: [string range $line 9 end]"
}

# The first stages of the reset synchronizers are bounded by set_max_delay
# from their ports alone, which OpenSTA counts as unconstrained.
set bounded {u_reset.u_dsp_sync.sync_q[0]_reg/D u_reset.u_pclk_sync.sync_q[0]_reg/D}
set untimed {}
foreach {line name} [regexp -all -inline -line {^  (\S+)$} $unconstrained_text] {
  if {[string map {\\ {}} $name] ni $bounded} {
    lappend untimed $name
  }
}
figure unconstrained_endpoints [llength $untimed]
verdict unconstrained [expr {![llength $untimed]}] \
  "[llength $untimed] endpoints untimed besides the reset synchronizers[expr {[llength $untimed] ? ", first [lindex $untimed 0]" : ""}]"

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------
# Setup is judged at SS only. Hold is judged at both corners.
foreach {side check} {max setup min hold} {
  set wns   [worst_slack -$side]
  set tns   [total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  if {abs($wns) > 1e6} {
    error "flat_timing: no constrained $check path"
  }
  figure ${check}_wns_ps        [ps $wns]
  figure ${check}_tns_ps        [ps $tns]
  figure ${check}_violations    $count
  set detail "WNS [ps $wns] ps, TNS [ps $tns] ps, $count violating endpoints"
  if {$check eq "setup" && $corner ne "SS"} {
    puts "report $check: $detail"
  } else {
    verdict $check [expr {$wns >= 0}] $detail
  }

  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/$check.rpt
  report_checks -path_delay $side -group_path_count 500 -endpoint_path_count 1 \
    -slack_max 0 -format end -digits 1 >> $out_dir/$check.rpt
}

# ----------------------------------------------------------------------------
# Capture bus
# ----------------------------------------------------------------------------
# The partition's port registers drive the SRAM's data pins, and through the
# capture control its enable pins, in the same cycle. Only the column driver
# is shared between the two clock paths, so this is the flat figure for the
# bus's hold.
set sram_inputs {}
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend sram_inputs $pin
    }
  }
}
set capture_wns ""
set capture_count 0
set channel [open $out_dir/capture_hold.rpt w]
puts $channel [format "%-10s %12s %12s" partition "worst (ps)" "violations"]
foreach partition $partitions {
  set ports [get_pins -quiet [list $partition/cap_data* $partition/cap_valid $partition/det_valid]]
  set worst [find_timing_paths -path_delay min -through $ports -to $sram_inputs -group_path_count 1]
  if {![llength $worst]} {
    error "flat_timing: no hold path from $partition's capture ports to an SRAM pin"
  }
  set slack [sta::time_sta_ui [[lindex $worst 0] slack]]
  set violating [find_timing_paths -path_delay min -through $ports -to $sram_inputs \
                   -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set count [llength $violating]
  figure capture_hold_wns_ps_$partition [ps $slack]
  figure capture_hold_violations_$partition $count
  puts $channel [format "%-10s %12s %12d" $partition [ps $slack] $count]
  if {$capture_wns eq "" || $slack < $capture_wns} {
    set capture_wns $slack
  }
  incr capture_count $count
}
close $channel
figure capture_hold_wns_ps     [ps $capture_wns]
figure capture_hold_violations $capture_count
set capture_ports [get_pins [concat {*}[lmap partition $partitions {
  list $partition/cap_data* $partition/cap_valid $partition/det_valid
}]]]
report_checks -path_delay min -through $capture_ports -to $sram_inputs -group_path_count 5 \
  -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  >> $out_dir/capture_hold.rpt
verdict capture_hold [expr {$capture_wns >= 0}] \
  "WNS [ps $capture_wns] ps, $capture_count violating SRAM pins"

# ----------------------------------------------------------------------------
# Skew and insertion
# ----------------------------------------------------------------------------
# Every register clock pin and every SRAM clock pin is a sink. Clock gates
# are left out, because their output is a clock. A sink's latency is the
# late arrival of its active edge, with the constraints' derates, so skew is
# the spread of late arrivals within a domain.
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q"}} {
      continue
    }
    if {[sta::is_clock [$edge to_pin]]} {
      set active ""
      break
    }
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  return $active
}

# The late (side max) or early (side min) latency of each clock at a pin
proc clock_latencies {pin edge side} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      continue
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set latency [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]]
    if {![dict exists $found $clock] || [tcl::mathfunc::$side $latency [dict get $found $clock]] == $latency} {
      dict set found $clock $latency
    }
  }
  $paths finish
  return $found
}

set sinks [sta::all_registers -clock_pins]
set sink_names [lmap pin $sinks {get_full_name $pin}]
foreach sram $srams {
  set pin [get_pins [get_full_name $sram]/clk]
  if {[get_full_name $pin] ni $sink_names} {
    lappend sinks $pin
  }
}
array set latencies {}
set unclocked {}
foreach pin $sinks {
  set edge [active_edge [lindex [$pin vertices] 0]]
  if {$edge eq ""} {
    continue
  }
  set name [get_full_name $pin]
  set group top
  if {[get_property [$pin instance] ref_name] eq $sram_cell} {
    set group sram
  }
  regexp {^(u_part\d+)/} $name -> group
  set found [clock_latencies $pin $edge max]
  if {![dict size $found]} {
    lappend unclocked $name
  }
  dict for {clock latency} $found {
    lappend latencies($clock,$group) [list $latency $name]
  }
}
figure unclocked_sinks [llength $unclocked]
verdict clocked_sinks [expr {![llength $unclocked]}] \
  "[llength $unclocked] sinks without a clock arrival at their active edge[expr {[llength $unclocked] ? ", first [lindex $unclocked 0]" : ""}]"

set channel [open $out_dir/clock.rpt w]
puts $channel "Late clock arrival at every flop, latch and SRAM clock pin, $mode mode, $corner"
puts $channel [format "%-9s %-8s %7s %9s %9s %9s %9s" domain group sinks "min ps" "mean ps" "max ps" "skew ps"]
foreach domain $domains {
  set groups [lmap key [lsort -dictionary [array names latencies $domain,*]] {
    lindex [split $key ,] 1
  }]
  if {![llength $groups]} {
    verdict sinks_$domain 0 "no sink reached by $domain"
    continue
  }
  set all {}
  foreach group $groups {
    set values [lsort -real -index 0 $latencies($domain,$group)]
    set times [lmap entry $values {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [lindex $times 0]
    set high [lindex $times end]
    puts $channel [format "%-9s %-8s %7d %9s %9s %9s %9s" $domain $group [llength $times] \
      [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]]]
    figure insertion_${domain}_${group}_ps "[llength $times] [ps $low] [ps $mean] [ps $high]"
    lappend all {*}$values
  }
  set all [lsort -real -index 0 $all]
  set times [lmap entry $all {lindex $entry 0}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lassign [lindex $all 0] low low_pin
  lassign [lindex $all end] high high_pin
  set skew [expr {$high - $low}]
  puts $channel [format "%-9s %-8s %7d %9s %9s %9s %9s" $domain all [llength $times] \
    [ps $low] [ps $mean] [ps $high] [ps $skew]]
  puts $channel "          earliest $low_pin, latest $high_pin"
  figure insertion_${domain}_ps "[llength $times] [ps $low] [ps $mean] [ps $high]"
  figure skew_${domain}_ps [ps $skew]

  set detail "[ps $skew] ps over [llength $times] sinks, [ps $low] to [ps $high] ps"
  if {$judge_clocks} {
    verdict skew_$domain [expr {$skew <= $skew_limit}] "$detail, limit $skew_limit ps"
  } else {
    puts "report skew_$domain: $detail"
  }
  if {[dict exists $insertion_limit $domain]} {
    set limit [dict get $insertion_limit $domain]
    set detail "max [ps $high] ps, mean [ps $mean] ps, at $high_pin"
    if {$judge_clocks} {
      verdict insertion_$domain [expr {$high <= $limit}] "$detail, limit $limit ps"
    } else {
      puts "report insertion_$domain: $detail"
    }
  }
}
close $channel

# Every partition must be clocked, each with the same number of sinks.
set counts {}
foreach partition $partitions {
  set count 0
  if {[info exists latencies(clk_dsp,$partition)]} {
    set count [llength $latencies(clk_dsp,$partition)]
  }
  lappend counts $count
}
verdict partition_sinks [expr {[lindex $counts 0] > 0 && [llength [lsort -unique $counts]] == 1}] \
  "clk_dsp sinks per partition: [join $counts { }]"

# ----------------------------------------------------------------------------
# Scan enable budget
# ----------------------------------------------------------------------------
# Every partition is built for scan_en at its pin within 0 to 2000 ps of the
# mean clock arrival at its own registers, the midpoint of early and late
# arrival as at_mean_arrival takes it. The pin is hierarchical and has no
# timing node, so the latest arrival is read at the earliest of its loads
# inside the partition and the earliest arrival at the driver in the top.
# Both bound the arrival at the pin from the safe side.
if {$mode eq "shift"} {
  set scan_en_late_limit  [limit FLAT_SCAN_EN_LATE_PS 2000]
  set scan_en_early_limit [setting FLAT_SCAN_EN_EARLY_PS 0]
  if {![string is double -strict $scan_en_early_limit] || $scan_en_early_limit < 0} {
    error "flat_timing: FLAT_SCAN_EN_EARLY_PS may only raise the limit of 0 ps, not set $scan_en_early_limit"
  }

  # The earliest over the pins of their early (side min) or late (side max)
  # data arrival
  proc earliest_arrival {pins side} {
    set found ""
    foreach pin $pins {
      set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] $side]
      if {$path eq "NULL" || [string match "* (clock *" [$path tag]]} {
        continue
      }
      set arrival [sta::time_sta_ui [$path arrival]]
      if {abs($arrival) < 1e9 && ($found eq "" || $arrival < $found)} {
        set found $arrival
      }
    }
    return $found
  }

  set channel [open $out_dir/scan_en.rpt w]
  puts $channel "scan_en at each partition pin, from the mean clock arrival at its registers, $corner"
  puts $channel [format "%-9s %12s %12s %12s %8s %8s" partition "mean clock" "earliest" "latest" drivers loads]
  set scan_en_early ""
  set scan_en_late ""
  foreach partition $partitions {
    set midpoints {}
    foreach pin $sinks {
      if {![string match $partition/* [get_full_name $pin]]} {
        continue
      }
      set edge [active_edge [lindex [$pin vertices] 0]]
      if {$edge eq ""} {
        continue
      }
      set early [clock_latencies $pin $edge min]
      set late  [clock_latencies $pin $edge max]
      if {[dict exists $early clk_dsp] && [dict exists $late clk_dsp]} {
        lappend midpoints [expr {([dict get $early clk_dsp] + [dict get $late clk_dsp]) / 2}]
      }
    }
    if {![llength $midpoints]} {
      error "flat_timing: no clk_dsp register in $partition for the scan_en reference"
    }
    set reference [expr {[tcl::mathop::+ {*}$midpoints] / [llength $midpoints]}]

    set pin [get_pins -quiet $partition/scan_en]
    if {[llength $pin] != 1} {
      error "flat_timing: no pin $partition/scan_en"
    }
    set loads {}
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $partition/scan_en]] {
      if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
        lappend loads $load
      }
    }
    set outside [get_nets -quiet -of_objects $pin]
    set drivers [lmap port [get_ports -quiet -of_objects $outside -filter "direction == input"] {
      sta::get_port_pin $port
    }]
    foreach driver [get_pins -quiet -of_objects $outside] {
      if {![get_property $driver is_hierarchical] && [get_property $driver direction] eq "output"} {
        lappend drivers $driver
      }
    }
    set earliest [earliest_arrival $drivers min]
    set latest   [earliest_arrival $loads max]
    if {$earliest eq "" || $latest eq ""} {
      error "flat_timing: no scan_en arrival at $partition/scan_en ([llength $drivers] drivers, [llength $loads] loads)"
    }
    set earliest [expr {$earliest - $reference}]
    set latest   [expr {$latest - $reference}]
    figure scan_en_$partition "[ps $reference] [ps $earliest] [ps $latest]"
    puts $channel [format "%-9s %12s %12s %12s %8d %8d" $partition [ps $reference] [ps $earliest] [ps $latest] \
      [llength $drivers] [llength $loads]]
    if {$scan_en_early eq "" || $earliest < [lindex $scan_en_early 0]} {
      set scan_en_early [list $earliest $partition]
    }
    if {$scan_en_late eq "" || $latest > [lindex $scan_en_late 0]} {
      set scan_en_late [list $latest $partition]
    }
  }
  close $channel
  lassign $scan_en_early earliest early_partition
  lassign $scan_en_late latest late_partition
  figure scan_en_early_ps [ps $earliest]
  figure scan_en_late_ps  [ps $latest]
  verdict scan_en_early [expr {$earliest >= $scan_en_early_limit}] \
    "earliest [ps $earliest] ps at $early_partition/scan_en, limit $scan_en_early_limit ps"
  verdict scan_en_late [expr {$latest <= $scan_en_late_limit}] \
    "latest [ps $latest] ps at $late_partition/scan_en, limit $scan_en_late_limit ps"
  report_checks -path_delay max -through [get_pins $late_partition/scan_en] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $out_dir/scan_en.rpt
  report_checks -path_delay min -through [get_pins $early_partition/scan_en] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $out_dir/scan_en.rpt
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
figure failures $failures
figure status complete
close $figures
puts "flat_timing $mode $corner: $failures failed checks"
if {$failures} {
  exit 1
}
