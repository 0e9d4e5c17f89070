# ============================================================================
# floorplan_part.tcl  Partition outline, pins and taps
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# 941 sites by 678 rows inside a 1.08 um inset (20 sites, 4 rows), so the
# core sits on the site and M2 track grids. The core of 9,302 um2 holds
# about 5,400 um2 of cells and taps at the end of the flow (58%): 4,238
# synthesized at METRIC_POS 4, 436 for the scan swap, 282 for placement
# repair, 65 for the tree, 146 for repair after it, 180 for hold and 55
# for taps.
set site_width  0.054
set row_height  0.27
set core_inset  1.08
set core_width  [expr {941 * $site_width}]
set core_height [expr {678 * $row_height}]
set die_width   [expr {$core_width + 2 * $core_inset}]
set die_height  [expr {$core_height + 2 * $core_inset}]

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset [expr {$core_inset + $core_width}] [expr {$core_inset + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pins alternate between M5 and M3, the two vertical layers, so that 287
# pins fit along one 47 um edge with room on each layer.
proc bit_order {ports} {
  set indexed {}
  foreach port $ports {
    set name [get_full_name $port]
    if {![regexp {\[(\d+)\]$} $name -> index]} {
      set index 0
    }
    lappend indexed [list $index $name]
  }
  set names {}
  foreach entry [lsort -integer -index 0 $indexed] {
    lappend names [lindex $entry 1]
  }
  return $names
}

proc snap_to_track {layer_name x} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [[ord::get_db_block] findTrackGrid $layer]
  set tracks [$grid getGridX]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set index [expr {round(($x * $dbu - $first) / double($pitch))}]
  return [expr {($first + $index * $pitch) / double($dbu)}]
}

# Place names evenly along an edge, west to east. The centre slot of an
# odd-length list lies exactly on the middle of the edge and gets M5.
proc place_edge {names y x_west x_east} {
  set count [llength $names]
  set step  [expr {($x_east - $x_west) / ($count - 1)}]
  set centre [expr {$count / 2}]
  set slot 0
  foreach name $names {
    if {$name ne ""} {
      set layer [lindex $::pin_layers [expr {abs($slot - $centre) % 2}]]
      set x [snap_to_track $layer [expr {$x_west + $slot * $step}]]
      set width [expr {$layer eq "M5" ? 0.024 : 0.018}]
      place_pin -pin_name $name -layer $layer -location [list $x $y] \
        -pin_size [list $width 0.2] -force_to_die_boundary
    }
    incr slot
  }
}

set pin_layers {M5 M3}
set x_west [expr {$core_inset + 0.5}]
set x_east [expr {$die_width - $core_inset - 0.5}]

# North: the sample stream, symbol 0 at the west end
set north [concat rx_valid [bit_order [get_ports {rx_data[*]}]]]
place_edge $north $die_height $x_west $x_east

# South: the capture bus under the stream columns it leaves from, and the
# control pins beside clk_dsp at the centre, next to the detection logic.
# Empty slots keep a free track on each side of the clock.
set cap_bits   [bit_order [get_ports {cap_data[*]}]]
set south_west [concat \
  [lrange $cap_bits 0 127] \
  [bit_order [get_ports {scan_in[*]}]] scan_en \
  [bit_order [get_ports {cfg_thresh[*]}]] cfg_enable rst_n [list {}]]
set south_east [concat \
  [list {}] cap_valid det_valid [bit_order [get_ports {det_pos[*]}]] \
  [bit_order [get_ports {scan_out[*]}]] \
  [lrange $cap_bits 128 255]]
if {[llength $south_west] != [llength $south_east]} {
  error "south pins are not symmetric about clk_dsp"
}
place_edge [concat $south_west clk_dsp $south_east] 0 $x_west $x_east

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Every row runs the full width, so the end caps and one checkerboard of
# taps keep each well within 30 um of a tap.
tapcell \
  -distance        25 \
  -tapcell_master  TAPCELL_ASAP7_75t_R \
  -endcap_master   TAPCELL_ASAP7_75t_R
