# ============================================================================
# pdn_top.tcl  Top power grid, M1 to M7
# ============================================================================

# ----------------------------------------------------------------------------
# Read registers
# ----------------------------------------------------------------------------
# The read register and the fine correlator's word registers stand in the
# space above the keep-out, where the west and east read chains meet, one
# bit's four registers side by side. Left to the placer, they went to the
# east band, and the west chain and the word buses then crossed the centre
# and SRAM 4 and overflowed M6 there. They are fixed here, once the scan
# swap has replaced them, so that placement starts with them in place.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}
set read_registers {}
for {set bit 0} {$bit < 256} {incr bit} {
  foreach name [list "rd_data\\\[$bit\\\]_reg" \
                     "u_fine.u_fetch.capture_word\\\[$bit\\\]_reg" \
                     "u_fine.u_fetch.current_word\\\[$bit\\\]_reg" \
                     "u_fine.u_fetch.next_word\\\[$bit\\\]_reg"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "read registers: $name not found"
    }
    lappend read_registers $inst
  }
}

set west_sram  [[$block findInst u_sram3.u_ram] getBBox]
set east_sram  [[$block findInst u_sram4.u_ram] getBBox]
set keepout_top 0
foreach blockage [$block getBlockages] {
  set keepout_top [expr {max($keepout_top, [[$blockage getBBox] yMax])}]
}
set read_x_min [expr {[$west_sram xMax] + [um 1.5]}]
set read_x_max [expr {[$east_sram xMin] - [um 1.5]}]
# The rows of the turning zone above the keep-out are cut in the floorplan,
# so the first row that spans the space lies above it.
set read_y_min [expr {$keepout_top + [um 1.0]}]
set read_y_max [expr {[$west_sram yMax] - [um 0.5]}]
set scan_width [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]

set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lappend taken [$inst getBBox]
  }
}
proc read_slot_free {x y width height} {
  foreach box $::taken {
    if {$x < [$box xMax] && [$box xMin] < $x + $width && $y < [$box yMax] && [$box yMin] < $y + $height} {
      return 0
    }
  }
  return 1
}

# Every other row of the space takes an equal share of the bits, in groups
# of four spread evenly across the row, so that the fixed flops leave the
# same room for logic everywhere. Packed from the bottom, they filled the
# lower half to 50% and global placement diverged there.
set read_rows {}
set space_rows {}
set row_index 0
foreach row [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]] {
  lassign [$row getOrigin] row_x row_y
  set height [[$row getSite] getHeight]
  if {$row_y < $read_y_min || $row_y + $height > $read_y_max} {
    continue
  }
  if {[$row getBBox] eq "" || [[$row getBBox] xMax] < $read_x_max || [[$row getBBox] xMin] > $read_x_min} {
    continue
  }
  incr row_index
  dict set space_rows $row_y $row
  if {$row_index % 2 == 1} {
    lappend read_rows $row
  }
}
set bits           [expr {[llength $read_registers] / 4}]
set groups_per_row [expr {int(ceil($bits / double([llength $read_rows])))}]
set site_width     [[[lindex $read_rows 0] getSite] getWidth]
set group_width    [expr {4 * ($scan_width + $site_width)}]
set group_pitch    [expr {($read_x_max - $read_x_min) / double($groups_per_row)}]
if {$group_pitch < $group_width} {
  error "read registers: $groups_per_row groups of four do not fit in a row above the keep-out"
}

set next_register 0
set first_read_y [lindex [[lindex $read_rows 0] getOrigin] 1]
foreach row $read_rows {
  lassign [$row getOrigin] row_x row_y
  set height [[$row getSite] getHeight]
  for {set group 0} {$group < $groups_per_row && $next_register < [llength $read_registers]} {incr group} {
    set start [expr {$read_x_min + ($group + 0.5) * $group_pitch - $group_width / 2.0}]
    set x [expr {$row_x + int(ceil(($start - $row_x) / double($site_width))) * $site_width}]
    set placed 0
    while {$placed < 4 && $x + $scan_width <= $read_x_max} {
      if {[read_slot_free $x $row_y $scan_width $height]} {
        set inst [lindex $read_registers $next_register]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        lappend ::taken [$inst getBBox]
        incr next_register
        incr placed
        set x [expr {$x + $scan_width + $site_width}]
      } else {
        incr x $site_width
      }
    }
  }
}
puts [format "read registers: %d placed from y = %.3f um" $next_register [expr {$first_read_y / double($dbu)}]]
if {$next_register < [llength $read_registers]} {
  error "read registers: only $next_register of [llength $read_registers] read registers fit above the keep-out"
}

# ----------------------------------------------------------------------------
# Joining gates
# ----------------------------------------------------------------------------
# Each read register bit loads through a load mux (AO21) whose B input comes,
# through any buffers, from the OA21 that joins the west and east read
# chains. The design specification puts that gate with the read register.
# Left to the placer, 42 of the 256 went below the space above the keep-out
# (27 at the east end of the west band under SRAM 3), and each such bit's
# east chain climbed the east corridor, crossed above the keep-out and came
# down again: up to 35 fF on one buffer and 191 ps in the gate, the worst
# setup paths of R21 (SRAM 7 to rd_data[190], -97.8 ps). Each joining gate
# is fixed here in the free row beside its read register.
proc driver_inst {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return NULL
  }
  return [[$net getFirstOutput] getInst]
}
set joins_placed 0
for {set bit 0} {$bit < 256} {incr bit} {
  set register [$block findInst "rd_data\\\[$bit\\\]_reg"]
  set load_mux [driver_inst [$register findITerm D]]
  if {$load_mux eq "NULL"} {
    error "joining gates: rd_data\[$bit\]_reg has no driver"
  }
  set joins {}
  foreach iterm [$load_mux getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set source [driver_inst $iterm]
    while {$source ne "NULL" && [string match BUF* [[$source getMaster] getName]]} {
      set source [driver_inst [$source findITerm A]]
    }
    if {$source ne "NULL" && [string match OA21* [[$source getMaster] getName]]} {
      lappend joins $source
    }
  }
  if {[llength $joins] != 1} {
    error "joining gates: rd_data\[$bit\]_reg has [llength $joins] joining gates behind its load mux"
  }
  set join [lindex $joins 0]
  set width [[$join getMaster] getWidth]
  lassign [$register getLocation] register_x register_y
  set row_height [[[lindex $read_rows 0] getSite] getHeight]
  set placed 0
  foreach row_y [list [expr {$register_y + $row_height}] [expr {$register_y - $row_height}]] {
    if {$placed || ![dict exists $space_rows $row_y] || [dict get $space_rows $row_y] in $read_rows} {
      continue
    }
    set row [dict get $space_rows $row_y]
    for {set x $register_x} {$x + $width <= $read_x_max} {incr x $site_width} {
      if {[read_slot_free $x $row_y $width $row_height]} {
        $join setOrient [$row getOrient]
        $join setLocation $x $row_y
        $join setPlacementStatus FIRM
        lappend ::taken [$join getBBox]
        set placed 1
        break
      }
    }
  }
  if {!$placed} {
    error "joining gates: no free slot beside rd_data\[$bit\]_reg"
  }
  incr joins_placed
}
puts "joining gates: $joins_placed placed beside their read registers"

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------
# Rails and M5/M6 straps as in the partition serve the strip and the band.
# M7 straps run north to south over the whole die, across the strip and over
# every partition, and are the level's supply pins. pdngen stops every layer
# at the keep-out's routing blockages, so the grid ends at its edge.
# The M5 straps are 5.4 um apart, as in the partition. At 10.8 um the rows
# that end at a cut (the band's ends at the corridors, the logic columns'
# ends at the SRAMs) reached their last strap across up to 9.4 um of rail,
# fed from one side, and clock buffers there gave the top's two worst
# drops in R19, 1.56% on VDD and 1.66% on VSS against 1.2%.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16  -pitch 10.8 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen puts V6 cuts 34 nm apart, and the DRC deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Each partition's supply pins are its M6 straps, joined from the M7 above.
define_pdn_grid -name partition -macro -cells acq_part -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The SRAM supply pins are M4 rails across the macro. M5 straps over it
# take them up to the top's M6. The core straps run to the macro's bottom
# edge. With a halo there, the band's top rows had no M5 strap and were fed
# along their rails from the logic columns (3.7% drop under SRAM 4 in R11).
# The halo stays on the pin sides and above the macro, under the partition
# pins.
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo {1.0 0.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
