# ============================================================================
# clock_protect.tcl  Keep every repair off the top's clock network
# ============================================================================
# Called by the tree stage before its setup repair, by every hold session
# and by the global route and ECO stages. Until R22 the clock network was
# only dont-touch from global route on, which left the tree stage's setup
# repair and the hold sessions after it free to resize, buffer or clone
# clock cells. (R22's pclk mux clone itself came from the tree builder; see
# flow/clock_tree_top.tcl.)
# Every repair after the tree keeps off the clock network. In R19 the post-route
# setup repair cloned the pclk clock mux, and the clone then drove the pclk
# tree with 1.263 ns of slew on its select input and 615 ps at 74 clock
# pins. Every net from the clk_dsp and pclk pins through buffers, inverters,
# clock gates and the clock muxes (AND-OR cells) to the clock pins of flops,
# latches, SRAMs and partitions is marked dont-touch, with every cell that
# drives one, and so is each cell of the clock gate and the two clock muxes
# of u_clock with its output net (the muxes' select inverters among them).
# The trace stops at any other cell and reports it, so that no data logic
# is frozen unseen. It returns the counts of cells and nets marked.
# global_connect skips dont-touch cells, so the supplies of every cell are
# connected first: the tree stage calls this before its tree buffers have
# been connected.
proc protect_clock_network {} {
  global_connect
  set block [ord::get_db_block]
  set queue {}
  foreach port {clk_dsp pclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "protect_clock_network: no net on the $port pin"
    }
    lappend queue [$bterm getNet]
  }
  set nets    [dict create]
  set cells   [dict create]
  set stopped [dict create]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set name   [$master getName]
      if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF|TAPCELL)} $name]} {
        continue
      }
      if {![regexp {^(BUF|HB|INV|CKINV|ICG|AO22)} $name]} {
        dict incr stopped $name
        continue
      }
      dict set cells [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[regexp {^u_clock\.(u_div2_gate|u_div2_mux|u_pclk_mux)\.} [$inst getName]]} {
      dict set cells [$inst getName] $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
      }
    }
  }
  dict for {name inst} $cells {
    $inst setDoNotTouch 1
  }
  dict for {name net} $nets {
    $net setDoNotTouch 1
  }
  dict for {name count} $stopped {
    puts "protect_clock_network: trace stopped at $count $name cells"
  }
  puts "protect_clock_network: [dict size $cells] cells and [dict size $nets] nets dont-touch"
  return [list [dict size $cells] [dict size $nets]]
}
