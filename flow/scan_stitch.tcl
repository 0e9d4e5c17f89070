# ============================================================================
# scan_stitch.tcl  Scan chains in placement order
# ============================================================================
# The scan flops are cut into vertical strips of equal count, one chain a
# strip. A chain climbs the west half of its strip and comes back down the
# east half, so that it starts and ends near the scan pins on the south edge.
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
  error "scan_stitch: $flop_count scan flops for $scan_chain_count chains"
}

# Chain order
proc chain_order {strip} {
  set by_x [lsort -integer -index 0 $strip]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
  set order {}
  foreach entry [concat $west $east] {
    lappend order [lindex $entry 2]
  }
  return $order
}

set by_x [lsort -integer -index 0 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last  [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  set order [chain_order [lrange $by_x $first $last]]

  # A chain never ends on the first stage of a synchronizer, so that the
  # scan output never carries a value that can still settle.
  set tail [lindex $order end]
  foreach pattern $scan_chain_end_exclude {
    if {[string match $pattern [$tail getName]]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
      break
    }
  }
  lappend chains $order
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Names are written as the timer prints them, without the database's
# escapes before bus brackets.
set handle [open $build_dir/scan_chains.txt w]
puts $handle "# chain  position  instance  cell  inverts"
set chain 0
foreach order $chains {
  set in_net  [$block findNet "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_net eq "NULL" || $out_port eq "NULL"} {
    error "scan_stitch: chain $chain has no scan_in or scan_out port"
  }

  set previous $in_net
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
    puts $handle "$chain $position [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] 1"
    incr position
  }

  # The tie cell that held the output low goes, and a buffer keeps the
  # port load off the last flop's functional net.
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $order end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts $handle "$chain $position scan_out_buffer_$chain BUFx2_ASAP7_75t_L 0"
  puts "scan_stitch: chain $chain from scan_in\[$chain\] to scan_out\[$chain\], [llength $order] flops"
  incr chain
}
close $handle
