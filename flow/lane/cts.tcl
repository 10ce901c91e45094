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

# Split the cache word gates
# Every word of a cache bank has its 32 flops spread over the whole bank,
# bit by bit, so one gate drives them far beyond the 60 ps clock slew at the
# typical corner (216 ps with one ICGx4). A tree below each word gate would
# put every word's leaf buffers at the same few spots of the bank, which
# overflows global routing there. Each word gate is therefore cloned, one
# gate for each group of nearby flops, sized up and placed on the flop
# nearest its group's centre, and drives its group without a tree. The other
# gates keep their trees.
proc word_groups { sinks count } {
  if { $count <= 1 || [llength $sinks] < 2 } {
    return [list $sinks]
  }
  set points [lmap sink $sinks { concat [[$sink getInst] getLocation] [list $sink] }]
  set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
  set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 2 }]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [word_groups [lrange $sorted 0 [expr { $half - 1 }]] [expr { $count / 2 }]] \
    [word_groups [lrange $sorted $half end] [expr { $count / 2 }]]]
}

proc place_on_group { gate group } {
  set points [lmap sink $group { [$sink getInst] getLocation }]
  set x [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }]
  set y [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]
  set best [lindex $points 0]
  foreach point $points {
    if { abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)
         < abs([lindex $best 0] - $x) + abs([lindex $best 1] - $y) } {
      set best $point
    }
  }
  $gate setLocation {*}$best
  $gate setPlacementStatus PLACED
}

set block [ord::get_db_block]
set word_gate [[ord::get_db] findMaster $::env(LANE_WORD_GATE)]
set group_count $::env(LANE_WORD_GATE_GROUPS)
set tree_nets [list [[[$block findBTerm clk] getNet] getName]]
set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {
  list [[$inst getMaster] getName] $inst }] {ICG*}]
set split 0
set clones 0
foreach entry $gates {
  set inst [lindex $entry 1]
  set name [$inst getName]
  set gated [[$inst findITerm GCLK] getNet]
  if { ![regexp {u_cache\.g_bank.*g_word} $name] } {
    lappend tree_nets [$gated getName]
    continue
  }

  # Keep the first group on the gate and give each other group a clone
  set sinks [lsearch -all -inline -not [lmap iterm [$gated getITerms] {
    expr { [$iterm isInputSignal] ? $iterm : "" } }] {}]
  set groups [word_groups $sinks $group_count]
  $inst swapMaster $word_gate
  place_on_group $inst [lindex $groups 0]
  set part 1
  foreach group [lrange $groups 1 end] {
    set clone [odb::dbInst_create $block $word_gate ${name}_part$part]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated getName]_part$part]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      $sink disconnect
      $sink connect $net
    }
    place_on_group $clone $group
    incr part
    incr clones
  }
  incr split
}
global_connect
puts "cts: $split word gates split into [expr { $split + $clones }], trees on [llength $tree_nets] nets"
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $tree_nets " "]]
