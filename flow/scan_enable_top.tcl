# ============================================================================
# scan_enable_top.tcl  Buffer tree of scan_en by partition column
# ============================================================================
# repair_design buffers a net along its Steiner tree, so on the whole of
# scan_en it builds a chain across the strip that reaches the outer partition
# pins last. The tree is built here instead, before the repair.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc centroid {locations} {
  set x 0.0
  set y 0.0
  foreach location $locations {
    lassign $location px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [llength $locations]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# One buffer ahead of the loads, at their centroid unless a place is given.
# insert_buffer appends a number to the names that it is given, so they are
# set again after.
proc buffer_loads {pins cell name {location ""}} {
  if {$location eq ""} {
    set location [centroid [lmap pin $pins {pin_location $pin}]]
  }
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
    -buffer_name $name -net_name $name]
  set inst [sta::sta_to_db_inst $buffer]
  $inst rename $name
  [[$inst findITerm Y] getNet] rename $name
  return [get_pins -of_objects $buffer -filter "direction == input"]
}

# ----------------------------------------------------------------------------
# Partition columns
# ----------------------------------------------------------------------------
# Partition pins and top loads
set partition_pins {}
set top_loads {}
foreach pin [get_pins -of_objects [get_nets scan_en] -filter "direction == input"] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend partition_pins [list [lindex [pin_location $pin] 0] $pin]
  } else {
    lappend top_loads $pin
  }
}
if {![llength $partition_pins]} {
  error "scan_enable_top: scan_en reaches no partition pin"
}
set partition_pins [lsort -real -index 0 $partition_pins]

# Column edges halfway between neighbouring partition pins
set column_edges {}
foreach left [lrange $partition_pins 0 end-1] right [lrange $partition_pins 1 end] {
  lappend column_edges [expr {([lindex $left 0] + [lindex $right 0]) / 2.0}]
}

set column_loads [lrepeat [llength $partition_pins] {}]
foreach pin $top_loads {
  set x [lindex [pin_location $pin] 0]
  set column 0
  foreach edge $column_edges {
    if {$x >= $edge} {
      incr column
    }
  }
  lset column_loads $column [concat [lindex $column_loads $column] [list $pin]]
}

# ----------------------------------------------------------------------------
# Groups of top loads
# ----------------------------------------------------------------------------
# Halve at the median across the wider extent, down to one buffer's load
set group_size 40

proc split_loads {pins} {
  if {[llength $pins] <= $::group_size} {
    return [list $pins]
  }
  set points [lmap pin $pins {concat [pin_location $pin] [list $pin]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 0 : 1}]
  set points [lsort -real -index $axis $points]
  set half   [expr {[llength $points] / 2}]
  set lower  [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 2}]
  set upper  [lmap point [lrange $points $half end] {lindex $point 2}]
  return [concat [split_loads $lower] [split_loads $upper]]
}

# ----------------------------------------------------------------------------
# Column and partition buffers
# ----------------------------------------------------------------------------
# Each partition pin has a buffer of its own beside it, so that the column's
# flops never load the net into the partition. Note that the pins also have
# an early limit (0 ps from the partition's mean clock arrival), which binds
# at FF and which a faster tree would approach.
set group_cell     BUFx4f_ASAP7_75t_R
set column_cell    BUFx16f_ASAP7_75t_R
set partition_cell BUFx4f_ASAP7_75t_R

set column_inputs {}
set column 0
foreach entry $partition_pins loads $column_loads {
  set inputs {}
  set index 0
  foreach group [split_loads $loads] {
    lappend inputs [buffer_loads $group $group_cell scan_en_group_${column}_$index]
    incr index
  }
  if {[llength $inputs]} {
    lappend column_inputs [list $column [buffer_loads $inputs $column_cell scan_en_column_$column]]
  }
  lappend column_inputs [list $column \
    [buffer_loads [list [lindex $entry 1]] $partition_cell scan_en_partition_$column]]
  incr column
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# Halve the columns down to pairs, with a buffer at each centroid, so that no
# trunk net spans more than about half the row. A root buffer at the pin
# drives the whole.
set trunk_cell BUFx16f_ASAP7_75t_R

proc build_trunk {inputs} {
  set columns [lsort -unique -integer [lmap input $inputs {lindex $input 0}]]
  if {[llength $columns] <= 2} {
    set pins [lmap input $inputs {lindex $input 1}]
  } else {
    set lower [lrange $columns 0 [expr {[llength $columns] / 2 - 1}]]
    set west {}
    set east {}
    foreach input $inputs {
      if {[lindex $input 0] in $lower} {
        lappend west $input
      } else {
        lappend east $input
      }
    }
    set pins [list [build_trunk $west] [build_trunk $east]]
  }
  return [buffer_loads $pins $::trunk_cell scan_en_trunk_[lindex $columns 0]_[lindex $columns end]]
}

set box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
buffer_loads [list [build_trunk $column_inputs]] $trunk_cell scan_en_root [list $port_x $port_y]
