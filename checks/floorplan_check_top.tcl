# ============================================================================
# floorplan_check_top.tcl  Top partition row, SRAMs and scan chains
# ============================================================================
# Run as: openroad -exit checks/floorplan_check_top.tcl, with BUILD_DIR set.
# FLOORPLAN_CHECK_FAULT names a fault to plant in the loaded design first,
# which must make the check fail.
set build_dir   $::env(BUILD_DIR)
set database    $build_dir/3_place.odb
set chains_file $build_dir/scan_chains.txt
set fault [expr {[info exists ::env(FLOORPLAN_CHECK_FAULT)] ? $::env(FLOORPLAN_CHECK_FAULT) : ""}]

foreach input [list $database $chains_file] {
  if {![file exists $input]} {
    error "floorplan_check_top: missing input $input"
  }
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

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
# Targets
# ----------------------------------------------------------------------------
set partition_count 8
set max_channel     12.0
set sram_gap        1.5
set corridor        8.0
set keep_out        {30.0 25.0}
set chain_count     32

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
switch -- $fault {
  "" {}
  sram_into_corridor {
    set sram [$block findInst u_sram3.u_ram]
    $sram setPlacementStatus PLACED
    lassign [$sram getLocation] x y
    $sram setLocation [expr {$x + 3 * $dbu}] $y
  }
  lockup_bypass {
    set latch [$block findInst lockup_5_[lindex [split [exec grep "^5 " $chains_file | grep lockup | head -1]] 1]]
    set data [[$latch findITerm D] getNet]
    set out  [[$latch findITerm Q] getNet]
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] ne $latch} {
        $iterm disconnect
        $iterm connect $data
      }
    }
  }
  channel {
    set part [$block findInst u_part7]
    $part setPlacementStatus PLACED
    lassign [$part getLocation] x y
    $part setLocation [expr {$x + 15 * $dbu}] $y
  }
  default {
    error "floorplan_check_top: unknown fault $fault"
  }
}
if {$fault ne ""} {
  puts "floorplan_check_top: fault $fault planted"
}

# ----------------------------------------------------------------------------
# Partition row
# ----------------------------------------------------------------------------
# Eight partitions in R0 on one row, west to east in index order, with
# channels of at most 12 um.
set partitions {}
for {set k 0} {$k < $partition_count} {incr k} {
  set inst [$block findInst u_part$k]
  if {$inst eq "NULL"} {
    verdict partition_row 0 "u_part$k missing"
    continue
  }
  lappend partitions $inst
}
set row_faults {}
set channels {}
set row_y [[[lindex $partitions 0] getBBox] yMin]
for {set k 0} {$k < [llength $partitions]} {incr k} {
  set inst [lindex $partitions $k]
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    lappend row_faults "u_part$k [$inst getOrient]"
  }
  if {[$box yMin] != $row_y} {
    lappend row_faults "u_part$k off the row"
  }
  if {$k > 0} {
    set channel [um [expr {[$box xMin] - [[[lindex $partitions [expr {$k - 1}]] getBBox] xMax]}]]
    lappend channels [format %.3f $channel]
    if {$channel < 0 || $channel > $max_channel} {
      lappend row_faults "channel [expr {$k - 1}]-$k is $channel um"
    }
  }
}
verdict partition_row [expr {![llength $row_faults]}] "channels $channels um [lrange $row_faults 0 3]"

# Each rx<k> pin lies over partition k.
set rx_faults 0
for {set k 0} {$k < [llength $partitions]} {incr k} {
  set box [[lindex $partitions $k] getBBox]
  foreach bterm [$block getBTerms] {
    if {![string match rx${k}_* [$bterm getName]]} {
      continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      incr rx_faults
    }
  }
}
verdict rx_over_partition [expr {$rx_faults == 0}] "$rx_faults rx pins outside their partition's span"

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Top edges 1.5 um below the partition row, none over the keep-out and a
# corridor of at least 8 um from it, 0 to 3 west of it and 4 to 7 east.
lassign $keep_out keep_width keep_height
set centre  [expr {([$die xMin] + [$die xMax]) / 2}]
set keep_x0 [expr {$centre - round($keep_width * $dbu / 2)}]
set keep_x1 [expr {$centre + round($keep_width * $dbu / 2)}]
set keep_y1 [expr {[$die yMin] + round($keep_height * $dbu)}]

set sram_faults {}
for {set k 0} {$k < 8} {incr k} {
  set inst [$block findInst u_sram$k.u_ram]
  if {$inst eq "NULL"} {
    lappend sram_faults "u_sram$k missing"
    continue
  }
  set box [$inst getBBox]
  set below [um [expr {$row_y - [$box yMax]}]]
  if {$below < $sram_gap - 0.05 || $below > $sram_gap + 0.1} {
    lappend sram_faults [format "u_sram%d top edge %.3f um below the row" $k $below]
  }
  if {$k < 4} {
    set gap [um [expr {$keep_x0 - [$box xMax]}]]
  } else {
    set gap [um [expr {[$box xMin] - $keep_x1}]]
  }
  if {$gap < $corridor} {
    lappend sram_faults [format "u_sram%d %.3f um from the keep-out, inside the %.1f um corridor" $k $gap $corridor]
  }
}
verdict sram_placement [expr {![llength $sram_faults]}] "[lrange $sram_faults 0 3]"

set clock_pin [[lindex [[$block findBTerm clk_dsp] getBPins] 0] getBBox]
verdict clk_dsp_pin [expr {[$clock_pin yMin] == [$die yMin] && [$clock_pin xMax] <= $keep_x0}] \
  [format "clk_dsp at x = %.3f um, keep-out from %.3f um" [um [$clock_pin xMin]] [um $keep_x0]]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Follow a net back through buffers to the instance pin or port driving it.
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
      return "pin [$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Root of a clock net: a clock mux, a clock gate's input or the port
proc clock_root {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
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
    switch -glob -- [$inst getName] {
      u_clock.u_div2_mux.* { return clk_div2 }
      u_clock.u_pclk_mux.* { return pclk }
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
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
  dict lappend listed $chain [list $name $cell]
}
close $handle

set on_chain {}
set chain_faults {}
set lockup_count 0
dict for {chain elements} $listed {
  set expected "port scan_in\[$chain\]"
  set previous_domain ""
  set previous_name ""
  set previous_kind port
  set entered 0
  foreach element $elements {
    lassign $element name cell
    if {[string match acq_part.chain* $cell]} {
      # Partition entry: a lockup latch must come right before it
      set part_chain [string range $cell 14 end]
      if {$name ne "u_part[expr {$chain / 4}]" || $part_chain != $chain % 4} {
        lappend chain_faults "chain $chain passes $name chain $part_chain"
      }
      if {$previous_kind ne "lockup"} {
        lappend chain_faults "chain $chain enters $name without a lockup"
      }
      set inst [$block findInst $name]
      set source [source_of [[$inst findITerm "scan_in\[$part_chain\]"] getNet]]
      if {$source ne $expected} {
        lappend chain_faults "$name/scan_in\[$part_chain\] from '$source', not '$expected'"
      }
      set expected "pin $name/scan_out\[$part_chain\]"
      set previous_kind partition
      set entered 1
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend chain_faults "$name of chain $chain is not in the design"
      break
    }
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set domain [clock_root [[$inst findITerm CLK] getNet]]
      set source [source_of [[$inst findITerm SI] getNet]]
      if {$source ne $expected} {
        lappend chain_faults "$name/SI from '$source', not '$expected'"
      }
      if {$previous_kind eq "flop" && $domain ne $previous_domain} {
        lappend chain_faults "chain $chain goes from $previous_domain to $domain at $name without a lockup"
      }
      if {[source_of [[$inst findITerm SE] getNet]] ne "port scan_en"} {
        lappend chain_faults "$name/SE is not on scan_en"
      }
      dict incr on_chain $name
      set expected "pin $name/QN"
      set previous_domain $domain
      set previous_name $name
      set previous_kind flop
    } elseif {[string match DLL* $master]} {
      set source [source_of [[$inst findITerm D] getNet]]
      if {$source ne $expected} {
        lappend chain_faults "$name/D from '$source', not '$expected'"
      }
      set clock [clock_root [[$inst findITerm CLK] getNet]]
      set launch [expr {$previous_kind eq "partition" ? "clk_dsp" : $previous_domain}]
      if {$clock ne $launch} {
        lappend chain_faults "$name is clocked by $clock, not by $launch before it"
      }
      if {[regexp {sync\.sync_q\[0\]_reg} $previous_name] && $previous_kind eq "flop"} {
        lappend chain_faults "a segment of chain $chain ends on the synchronizer stage $previous_name"
      }
      incr lockup_count
      set expected "pin $name/Q"
      set previous_kind lockup
    } elseif {[string match BUF* $master]} {
      set out [$block findBTerm "scan_out\[$chain\]"]
      if {[source_of [$out getNet]] ne $expected} {
        lappend chain_faults "scan_out\[$chain\] from '[source_of [$out getNet]]', not '$expected'"
      }
      if {$previous_kind ne "lockup"} {
        lappend chain_faults "chain $chain leaves the partition without a lockup"
      }
    }
  }
  if {!$entered} {
    lappend chain_faults "chain $chain passes no partition"
  }
}

set flops 0
set missing 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
    if {![dict exists $on_chain [$inst getName]] || [dict get $on_chain [$inst getName]] != 1} {
      incr missing
    }
  }
}
verdict chain_count [expr {[dict size $listed] == $chain_count}] "[dict size $listed] chains, target $chain_count"
verdict chain_links [expr {![llength $chain_faults]}] "[llength $chain_faults] faults [lrange $chain_faults 0 2]"
verdict chain_cover [expr {$missing == 0}] "$flops top scan flops, $missing not on exactly one chain, $lockup_count lockup latches"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "FAIL top floorplan check: $failures failed"
  exit 1
}
puts "PASS top floorplan check"
