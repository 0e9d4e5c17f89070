# ============================================================================
# floorplan_top.tcl  Top outline, partition row, SRAMs, keep-out and pins
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$master getName] eq "acq_part" && [regexp {^u_part(\d)$} $name -> k]} {
    dict set partitions $k $inst
  } elseif {[$master getName] eq "fakeram7_64x256" && [regexp {u_sram(\d)\.} $name -> k]} {
    dict set srams $k $inst
  } else {
    error "floorplan_top: unexpected block $name ([$master getName])"
  }
}
if {[dict size $partitions] != 8 || [dict size $srams] != 8} {
  error "floorplan_top: [dict size $partitions] partitions and [dict size $srams] SRAMs, expected 8 each"
}

set part_master   [[dict get $partitions 0] getMaster]
set part_width    [expr {[$part_master getWidth]  / double($dbu)}]
set part_height   [expr {[$part_master getHeight] / double($dbu)}]
set sram_master   [[dict get $srams 0] getMaster]
set sram_width    [expr {[$sram_master getWidth]  / double($dbu)}]
set sram_height   [expr {[$sram_master getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Grids
# ----------------------------------------------------------------------------
# Blocks move in steps of 0.432 um, a whole number of sites and of M3 and M5
# tracks, so the partition pins stay on the top's tracks. SRAMs move on the
# 0.048 um M4 pitch in y, which keeps their west-edge pins on M4 tracks.
set site_width  0.054
set row_height  0.27
set block_step  0.432
set sram_step_y 0.048
set core_inset  1.08

# ----------------------------------------------------------------------------
# Partition row
# ----------------------------------------------------------------------------
# Eight partitions, west to east, R0, with 3 um channels and 7 um margins.
# A band of 11 rows (2.97 um) above the row holds the rx port buffers.
set channel      3.0
set margin       [snap_down 7.0 $block_step]
set part_pitch   [snap_up [expr {$part_width + $channel}] $block_step]
set band_rows    11
set part_rows    [expr {round($part_height / $row_height)}]
if {abs($part_rows * $row_height - $part_height) > 1e-3} {
  error "floorplan_top: partition height $part_height um is not a whole number of rows"
}

set die_width  [expr {2 * $margin + 7 * $part_pitch + $part_width}]
set core_width [expr {$die_width - 2 * $core_inset}]

# ----------------------------------------------------------------------------
# Strip height from the top's utilization
# ----------------------------------------------------------------------------
# Utilization at the top is its standard cells plus the SRAMs over the core
# less the partition outlines and the keep-out, with a target of 52%. The
# cell area expected after placement is the netlist's, plus the scan swap,
# one buffer per signal port, 128 lockup latches, and 10% for the tree and
# timing repair.
set keepout_width  30.0
set keepout_height 25.0
set target_utilization 0.52

set netlist_area 0.0
set plain_flops  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set netlist_area [expr {$netlist_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match DFFHQNx1_* [$master getName]]} {
    incr plain_flops
  }
}
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}
set swap_area    [expr {$plain_flops * ([master_area SDFHx1_ASAP7_75t_L] - [master_area DFFHQNx1_ASAP7_75t_L])}]
set buffer_area  [expr {[llength [$block getBTerms]] * [master_area BUFx2_ASAP7_75t_L]}]
set lockup_area  [expr {128 * [master_area DLLx1_ASAP7_75t_L]}]
set cell_area    [expr {1.1 * ($netlist_area + $swap_area + $buffer_area + $lockup_area)}]
set sram_area    [expr {8 * $sram_width * $sram_height}]
set own_area     [expr {($cell_area + $sram_area) / $target_utilization}]

# Own area = core width x core height - partitions - keep-out inside the core
set keepout_in_core [expr {$keepout_width * ($keepout_height - $core_inset)}]
set fixed_rows      [expr {$part_rows + $band_rows}]
set core_rows [expr {int(ceil(($own_area + 8 * $part_width * $part_height + $keepout_in_core) \
                              / ($core_width * $row_height)))}]
set strip_rows [expr {$core_rows - $fixed_rows}]

# The strip must hold an SRAM under the row with a band of rows below it.
# The band is 15 um, above what the utilization alone gives. With 10.2 um,
# 46% of the detailed route's violations lay in the band (R14), where the
# fine correlator spreads along it and the read chains pass under the SRAMs.
set band_height    15.0
set min_strip_rows [expr {int(ceil(($sram_height + 1.5 + $band_height) / $row_height))}]
if {$strip_rows < $min_strip_rows} {
  set strip_rows $min_strip_rows
  set core_rows  [expr {$strip_rows + $fixed_rows}]
}

set core_height [expr {$core_rows * $row_height}]
set die_height  [expr {$core_height + 2 * $core_inset}]
set part_y      [expr {$core_inset + $strip_rows * $row_height}]

set handle [open $report_dir/floorplan_derivation.txt w]
puts $handle [format "%-28s %10.1f um2" "netlist cells" $netlist_area]
puts $handle [format "%-28s %10.1f um2" "scan swap ($plain_flops flops)" $swap_area]
puts $handle [format "%-28s %10.1f um2" "port buffers" $buffer_area]
puts $handle [format "%-28s %10.1f um2" "lockup latches" $lockup_area]
puts $handle [format "%-28s %10.1f um2" "expected cells (+10%)" $cell_area]
puts $handle [format "%-28s %10.1f um2" "SRAMs" $sram_area]
puts $handle [format "%-28s %10.1f um2" "own area at 52%" $own_area]
puts $handle [format "%-28s %10.3f x %.3f um" "partition" $part_width $part_height]
puts $handle [format "%-28s %10.3f um" "partition pitch" $part_pitch]
puts $handle [format "%-28s %10.3f x %.3f um" "die" $die_width $die_height]
puts $handle [format "%-28s %10.3f um (%d rows)" "strip" [expr {$strip_rows * $row_height}] $strip_rows]
puts $handle [format "%-28s %10.3f um" "partition row at y" $part_y]
close $handle

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset [expr {$core_inset + $core_width}] [expr {$core_inset + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
dict for {k inst} $partitions {
  set x [expr {$margin + $k * $part_pitch}]
  $inst setOrient R0
  $inst setLocation [um $x] [um $part_y]
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# 30 x 25 um at the middle of the south edge for the thermal diode and the
# process monitor: no cells and no routing on M1 to M7.
set keepout_west [expr {$die_width / 2 - $keepout_width / 2}]
set keepout_east [expr {$die_width / 2 + $keepout_width / 2}]
set keepout_box  [list [um $keepout_west] 0 [um $keepout_east] [um $keepout_height]]

set keepout [odb::dbBlockage_create $block {*}$keepout_box]

# The routing obstructions reach out from the keep-out's west and east
# edges to the next vertical M3 track. With the edges between tracks, the
# router put a via on the first track outside the keep-out, and its M2
# enclosure ended 16 nm from the obstruction (R22's one routing violation,
# at the east edge); a track on the edge itself is closed to the router.
set m3_grid   [$block findTrackGrid [[ord::get_db_tech] findLayer M3]]
set m3_tracks [$m3_grid getGridX]
set m3_first  [lindex $m3_tracks 0]
set m3_pitch  [expr {[lindex $m3_tracks 1] - $m3_first}]
lassign $keepout_box box_west box_south box_east box_north
set obstruction_box [list \
  [expr {$m3_first + int(floor(($box_west - $m3_first) / double($m3_pitch))) * $m3_pitch}] $box_south \
  [expr {$m3_first + int(ceil(($box_east - $m3_first) / double($m3_pitch))) * $m3_pitch}] $box_north]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$obstruction_box
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Top edges 1.5 um below the partition row. SRAMs 0 to 3 face west from
# x = 4 um, each behind a logic column for its capture control and the
# buffers of its pins. SRAMs 4 to 7 mirror them, pins facing east.
# The band is cut in two by the keep-out, so every band net that crosses
# it climbs beside the keep-out to the space above. An 8 um corridor on
# each side carries them; with 1.9 um the route overflowed there (R11).
set corridor    8.0
set sram_y      [snap_down [expr {$part_y - 1.5 - $sram_height}] $sram_step_y]
set sram_pitch  [snap_down [expr {($keepout_west - $corridor - 4.0) / 4}] $block_step]
set column      [expr {$sram_pitch - $sram_width}]
for {set k 0} {$k < 4} {incr k} {
  set x [expr {4.0 + $column + $k * $sram_pitch}]
  set west [dict get $srams $k]
  $west setOrient R0
  $west setLocation [um $x] [um $sram_y]
  $west setPlacementStatus FIRM

  set east [dict get $srams [expr {7 - $k}]]
  $east setOrient MY
  $east setLocation [um [expr {$die_width - $x - $sram_width}]] [um $sram_y]
  $east setPlacementStatus FIRM
}

set handle [open $report_dir/floorplan_derivation.txt a]
puts $handle [format "%-28s %10.3f um" "logic column" $column]
puts $handle [format "%-28s %10.3f um" "SRAM bottom at y" $sram_y]
dict for {k inst} $srams {
  set box [$inst getBBox]
  puts $handle [format "%-28s %10.3f %10.3f %10.3f %10.3f %s" "u_sram$k" \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
}
puts $handle [format "%-28s %10.3f %10.3f %10.3f %10.3f" "keep-out" $keepout_west 0 $keepout_east $keepout_height]
close $handle

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# The partition row and its channels hold no top cells: every row between
# the strip and the band goes. Between SRAMs 3 and 4, rows are cut out of
# the corridors and out of a turning zone above the keep-out, so that no
# cell stands where the corridor nets climb and turn. The tap step then
# cuts the rows around the blocks.
# With soft corridor blockages, legalization and repair left about 90 cells
# in each corridor, and the fixed read registers started 1 um above the
# keep-out; 719 of the 792 router violations of R16 lay in the corridors
# and the 4 um above the keep-out, where every corridor net turns.
# The rows in the 1.5 um between the SRAMs' top edges and the partition row
# go over the whole width. The core's M5 straps stop 1 um short of an
# SRAM's top edge, so over an SRAM these rails are fed from the logic
# columns only; in R16 a clk_div2 leaf buffer there over SRAM 3 gave the
# top's worst static drop, 1.28% against 1.2%, and every node over the
# limit lay in that row. With the rows cut over the SRAMs alone (R19), the
# pieces left in the columns ended 9.4 um from their last strap, and a
# capture clock buffer at such an end beside SRAM 4 gave 1.56%. The strip
# also leaves the router room below the partition pins, where R18 had 35
# violations against the ends of the M5 straps.
set turn_zone    4.0
set part_top     [expr {$part_y + $part_height}]
set cut_west     [[[dict get $srams 3] getBBox] xMax]
set cut_east     [[[dict get $srams 4] getBBox] xMin]
set cut_top      [expr {$keepout_height + $turn_zone}]
set sram_top     [expr {[[[dict get $srams 0] getBBox] yMax] / double($dbu)}]

# Replace a row by its pieces outside the given x spans (in DBU)
proc cut_row {row spans} {
  set site    [$row getSite]
  set orient  [$row getOrient]
  set name    [$row getName]
  lassign [$row getOrigin] x_start y_start
  set step    [$site getWidth]
  set x_end   [expr {$x_start + [$row getSiteCount] * $step}]
  odb::dbRow_destroy $row
  set from  $x_start
  set piece 0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    set last  [expr {$from + int(floor(($low - $from) / double($step))) * $step}]
    if {$last > $from} {
      odb::dbRow_create $::block ${name}_$piece $site $from $y_start $orient HORIZONTAL \
        [expr {($last - $from) / $step}] $step
      incr piece
    }
    set from [expr {max($from, $x_start + int(ceil(($high - $x_start) / double($step))) * $step)}]
  }
  if {$x_end > $from} {
    odb::dbRow_create $::block ${name}_$piece $site $from $y_start $orient HORIZONTAL \
      [expr {($x_end - $from) / $step}] $step
  }
}

foreach row [$block getRows] {
  set box [$row getBBox]
  set y_min [expr {[$box yMin] / double($dbu)}]
  set y_max [expr {[$box yMax] / double($dbu)}]
  if {$y_min >= $part_y - 1e-3 && $y_max <= $part_top + 1e-3} {
    odb::dbRow_destroy $row
  } elseif {$y_min < $cut_top - 1e-3} {
    cut_row $row [list [list $cut_west $cut_east]]
  } elseif {$y_max > $sram_top + 1e-3 && $y_max <= $part_y + 1e-3} {
    odb::dbRow_destroy $row
  }
}
set handle [open $report_dir/floorplan_derivation.txt a]
puts $handle [format "%-28s %10.3f to %.3f um, y below %.3f um" "rows cut" \
  [expr {$cut_west / double($dbu)}] [expr {$cut_east / double($dbu)}] $cut_top]
puts $handle [format "%-28s %10.3f to %.3f um, over the whole width" "rows cut" $sram_top $part_y]
close $handle

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# The halo keeps a row clear beside each block. Row pieces shorter than
# 6 um are dropped.
tapcell \
  -distance        25 \
  -tapcell_master  TAPCELL_ASAP7_75t_R \
  -endcap_master   TAPCELL_ASAP7_75t_R \
  -halo_width_x    1.08 \
  -halo_width_y    0.27 \
  -row_min_width   6.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc snap_to_track {layer_name value direction} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [[ord::get_db_block] findTrackGrid $layer]
  set tracks [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set index [expr {round(($value * $::dbu - $first) / double($pitch))}]
  return [expr {($first + $index * $pitch) / double($::dbu)}]
}

proc pin_width {layer_name} {
  return [expr {[[[ord::get_db_tech] findLayer $layer_name] getWidth] / double($::dbu)}]
}

# Spread names evenly between two points of one edge, on one layer
proc spread_pins {names edge from to layer} {
  set count [llength $names]
  set step  [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set width [pin_width $layer]
  set slot 0
  foreach name $names {
    set along [expr {$from + $slot * $step}]
    switch $edge {
      south { set location [list [snap_to_track $layer $along x] 0] }
      north { set location [list [snap_to_track $layer $along x] $::die_height] }
      east  { set location [list $::die_width [snap_to_track $layer $along y]] }
    }
    set size [expr {$edge eq "east" ? [list 0.2 $width] : [list $width 0.2]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr slot
  }
}

proc bit_order {pattern} {
  set indexed {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    regexp {\[(\d+)\]$} $name -> index
    lappend indexed [list $index $name]
  }
  set names {}
  foreach entry [lsort -integer -index 0 $indexed] {
    lappend names [lindex $entry 1]
  }
  return $names
}

# North: each rx<k> pin straight above the partition pin that it feeds, on
# the same layer, so that its buffer sits in the band between them.
dict for {k inst} $partitions {
  set origin_x [lindex [$inst getOrigin] 0]
  foreach port [concat rx${k}_valid [bit_order rx${k}_data\[*\]]] {
    set part_pin [string map [list rx${k}_ rx_] $port]
    set mterm [$part_master findMTerm $part_pin]
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set x [expr {($origin_x + ([$shape xMin] + [$shape xMax]) / 2) / double($dbu)}]
    place_pin -pin_name $port -layer $layer -location [list $x $die_height] \
      -pin_size [list [pin_width $layer] 0.2] -force_to_die_boundary
  }
}

# South, west of the keep-out: the result port under the fine correlator,
# reset and test mode, and clk_dsp just outside the west corridor, where the
# clock trunk turns north around the keep-out.
set west_names [concat [bit_order {res_data[*]}] res_valid res_ready res_phase rst_dsp_n scan_mode]
spread_pins $west_names south 6.0 [expr {$keepout_west - $corridor - 6.0}] M5
spread_pins clk_dsp south [expr {$keepout_west - $corridor - 3.0}] [expr {$keepout_west - $corridor - 3.0}] M5
spread_pins scan_en south [expr {$keepout_east + $corridor + 3.0}] [expr {$keepout_east + $corridor + 3.0}] M5

# South, under each partition: the four scan inputs and outputs of the top
# chains that pass through it, on M3, clear of the keep-out and corridors.
# A chain ends on a lockup latch at its partition's corner, and the latch
# opens half a cycle before the port samples, so its output stays short.
dict for {k inst} $partitions {
  set low  [expr {[lindex [$inst getOrigin] 0] / double($dbu) + 3.0}]
  set high [expr {$low + $part_width - 6.0}]
  if {$high > $keepout_west - $corridor - 1.0 && $low < $keepout_east + $corridor + 1.0} {
    if {$k < 4} {
      set high [expr {$keepout_west - $corridor - 1.0}]
    } else {
      set low [expr {$keepout_east + $corridor + 1.0}]
    }
  }
  set names {}
  for {set chain [expr {4 * $k}]} {$chain < 4 * $k + 4} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  spread_pins $names south $low $high M3
}

# East: APB3 beside the strip, where the APB block sits
set apb_names [concat pclk presetn apb_psel apb_penable apb_pwrite \
  [bit_order {apb_paddr[*]}] [bit_order {apb_pwdata[*]}] \
  [bit_order {apb_prdata[*]}] apb_pready apb_pslverr]
spread_pins $apb_names east 4.0 [expr {$part_y - 4.0}] M4

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# One buffer at every signal port. The rx buffers land in the band between
# their pins and the partition pins below. Clock ports and the ports under
# case analysis are left alone by buffer_ports.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# buffer_ports leaves each buffer on its pin, outside the rows, where the
# power grid check finds its rails open. Global placement places them.
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setPlacementStatus NONE
  }
}
