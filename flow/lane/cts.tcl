# rdo_lane clock tree set-up

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Detach the SRAM clock pins
# The tree builder would put the eight SRAMs on a macro tree of their own,
# clocked well apart from the flops. They are hung on the register tree after
# it is built (cts_taps.tcl), early enough to cover their input hold.
set ::sram_clock_net ""
if { $::env(LANE_SRAM_TAP) } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] != "fakeram_256x64" } {
      continue
    }
    set iterm [$inst findITerm clk]
    set ::sram_clock_net [[$iterm getNet] getName]
    $iterm disconnect
    puts "cts: detached [$inst getName]/clk from $::sram_clock_net"
  }
}

# Spread and strengthen the cache word gates
# Every word of a cache bank has its flops spread over the whole bank, bit by
# bit, so the placer stacks the bank's 32 gates in one spot and the tree
# builder stacks their leaf buffers at the same few centroids, which overflows
# global routing there. Each word gate is moved instead to one of its own
# flops, on an 8 x 4 grid over the bank, is sized up and drives its word
# without a tree. The other gates keep their trees.
set block [ord::get_db_block]
set word_gate [[ord::get_db] findMaster $::env(LANE_WORD_GATE)]
set tree_nets [list [[[$block findBTerm clk] getNet] getName]]
set spread 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  set gated [[$inst findITerm GCLK] getNet]
  if { ![regexp {u_cache\.g_bank.*g_word\D+(\d+)\D} $name -> word] } {
    lappend tree_nets [$gated getName]
    continue
  }

  # Find the word's flops and the grid point of this word
  set sinks {}
  foreach iterm [$gated getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks [[$iterm getInst] getLocation]
    }
  }
  set xs [lsort -integer [lmap sink $sinks { lindex $sink 0 }]]
  set ys [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
  set grid_x [expr { [lindex $xs 0] + ($word % 8 + 0.5) / 8.0 * ([lindex $xs end] - [lindex $xs 0]) }]
  set grid_y [expr { [lindex $ys 0] + ($word / 8 + 0.5) / 4.0 * ([lindex $ys end] - [lindex $ys 0]) }]

  # Put the gate on the flop nearest that point
  set best ""
  set best_distance 1e12
  foreach sink $sinks {
    set distance [expr { abs([lindex $sink 0] - $grid_x) + abs([lindex $sink 1] - $grid_y) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best $sink
    }
  }
  $inst swapMaster $word_gate
  $inst setLocation {*}$best
  $inst setPlacementStatus PLACED
  incr spread
}
puts "cts: $spread word gates spread, trees on [llength $tree_nets] nets"
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $tree_nets " "]]
