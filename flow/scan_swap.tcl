# ============================================================================
# scan_swap.tcl  Plain flops to mux-scan flops by database edit
# ============================================================================
# scan_replace crashes on this kit, so each DFFHQN of the netlist is replaced
# by the SDFH of the same drive and Vt, under the same instance name. SE goes
# to the scan enable port now, and SI is joined when the chains are stitched.
set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no scan_en net in $level"
}

set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

set swapped 0
foreach inst $plain_flops {
  regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set others 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    puts "scan_swap: [$inst getName] stays a plain flop ($master)"
    incr others
  }
}
if {$others} {
  error "scan_swap: $others flops have no scan twin"
}
puts "scan_swap: $swapped flops now SDFH"
