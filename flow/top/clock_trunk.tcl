# cuero_rdo clock trunk

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set trunk_master [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]

proc trunk_point { object } {
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Make a buffer centred on a point, fed from a net, with a new output net
proc trunk_buffer { name master x y input } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr { int($x - [$master getWidth] / 2) }] [expr { int($y - [$master getHeight] / 2) }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

# Find the lane columns and the strips beside them
set lanes_left [[$block getDieArea] xMax]
set lanes_right 0
set columns [dict create]
set spine_sum 0
foreach iterm $::top_lane_clock_pins {
  lassign [trunk_point $iterm] x y
  dict lappend columns $x $iterm
  set spine_sum [expr { $spine_sum + $y }]
  set box [[$iterm getInst] getBBox]
  set lanes_left [expr { min($lanes_left, [$box xMin]) }]
  set lanes_right [expr { max($lanes_right, [$box xMax]) }]
}
set ::top_lanes_left $lanes_left
set ::top_lanes_right $lanes_right
set spine_y [expr { $spine_sum / [llength $::top_lane_clock_pins] }]
set column_xs [lsort -integer [dict keys $columns]]
if { [llength $column_xs] != 4 } {
  utl::error FLW 951 "clock_trunk: [llength $column_xs] lane columns, expected 4"
}
set centre_x [expr { ([lindex $column_xs 0] + [lindex $column_xs end]) / 2 }]

# Run the trunk from the clock pin down the middle channel to the spine
set port_net [[$block findBTerm clk] getNet]
set sinks [$port_net getITerms]
lassign [trunk_point [lindex [[$block findBTerm clk] getBPins] 0]] port_x port_y
set core_top [[$block getCoreArea] yMax]
set net [trunk_buffer clk_trunk_north $trunk_master $port_x [expr { $core_top - 4 * $dbu }] $port_net]
set net [trunk_buffer clk_trunk_channel $trunk_master $centre_x [expr { ($core_top + $spine_y) / 2 }] $net]
set spine_net [trunk_buffer clk_trunk_spine $trunk_master $centre_x $spine_y $net]

# Branch west and east along the spine, with one tap per column for its
# pair of lanes
set branch_nets [dict create centre $spine_net]
foreach side {west east} pair [list [lrange $column_xs 0 1] [lrange $column_xs 2 3]] {
  set branch_x [expr { ([lindex $pair 0] + [lindex $pair 1]) / 2 }]
  set branch_net [trunk_buffer clk_trunk_$side $trunk_master $branch_x $spine_y $spine_net]
  dict set branch_nets $side $branch_net
  foreach column_x $pair {
    set column [lsearch $column_xs $column_x]
    set tap_net [trunk_buffer clk_lane_tap_$column $trunk_master $column_x $spine_y $branch_net]
    foreach iterm [dict get $columns $column_x] {
      $iterm connect $tap_net
    }
  }
}

# Give the top's registers and clock gates roots on each side
# The sinks west of the die's middle hang on the west branch and the others
# on the east branch, each through a root buffer at their centroid, under
# which the tree builder builds the tree. The west side holds the dispatcher
# and the broadcast copies beside it, the east side the collector and the
# store command stage at the spine's end. Clock gates get a root of their
# own, because the tree builder does not balance a gated branch against the
# free registers: the balance delays then start the gated branches earlier.
set ::top_die_middle [expr { ([lindex $column_xs 0] + [lindex $column_xs end]) / 2 }]
proc trunk_side { x } {
  return [expr { $x < $::top_die_middle ? "west" : "east" }]
}
set strip_sinks [dict create]
foreach iterm $sinks {
  lassign [[$iterm getInst] getLocation] x y
  set kind [expr { [string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "root" }]
  dict lappend strip_sinks [list $kind [trunk_side $x]] $iterm
}
set ::top_tree_nets {}
dict for {key members} $strip_sinks {
  lassign $key kind side
  set sum_x 0
  set sum_y 0
  foreach iterm $members {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set count [llength $members]
  set root_net [trunk_buffer clk_${kind}_$side $trunk_master [expr { $sum_x / $count }] [expr { $sum_y / $count }] \
    [dict get $branch_nets $side]]
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $root_net
  }
  lappend ::top_tree_nets [$root_net getName]
  puts "clock_trunk: $count sinks of the $side strip on [$root_net getName]"
}
puts [format "clock_trunk: trunk from (%.1f, %.1f) to the spine at (%.1f, %.1f), taps at x = %s" \
  [expr { double($port_x) / $dbu }] [expr { double($port_y) / $dbu }] [expr { double($centre_x) / $dbu }] \
  [expr { double($spine_y) / $dbu }] [lmap x $column_xs { format %.1f [expr { double($x) / $dbu }] }]]

# Split a gate's registers into nearby groups by halving along the longer side
proc gate_groups { sinks count } {
  if { $count <= 1 || [llength $sinks] < 2 } {
    return [list $sinks]
  }
  set points [lmap sink $sinks { concat [[$sink getInst] getLocation] [list $sink] }]
  set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
  set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 2 }]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [gate_groups [lrange $sorted 0 [expr { $half - 1 }]] [expr { $count / 2 }]] \
    [gate_groups [lrange $sorted $half end] [expr { $count / 2 }]]]
}

proc place_on_group { gate group } {
  set points [lmap sink $group { [$sink getInst] getLocation }]
  set x [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }]
  set y [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

# List the nets that get the tree builder's trees: the roots, aclk and
# the larger gated clocks. A gate with few registers drives them without a
# tree. The collector's 64 order entries have a gate of 35 registers each,
# and the trees below them put 230 buffers and 64 root nets with wide
# spacing in one spot at the spine's end, where global route overflowed by
# 190 tracks. One ICGx5 for all 35 left 221 ps of slew at the registers'
# clock pins at SS (top_be_9), so each such gate is cloned, one gate for
# each group of at most nine nearby registers. In RVT, such clones still
# gave up to 65 ps at the clock pins at typical on the placement estimate
# (top_be_11), against 60, so they take the SLVT gate.
lappend ::top_tree_nets [[[$block findBTerm aclk] getNet] getName]
set untreed 0
set clones 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match ICG* $master] } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  if { [llength $sinks] > $::env(TOP_UNTREED_GATE_SINKS) } {
    lappend ::top_tree_nets [$gated getName]
    continue
  }
  set gate_name [regsub {^ICGx[0-9]+} $master $::env(TOP_UNTREED_GATE)]
  set gate_name [regsub {_ASAP7_75t_[A-Z]+$} $gate_name _ASAP7_75t_$::env(TOP_UNTREED_GATE_VT)]
  set gate_master [[ord::get_db] findMaster $gate_name]
  if { $gate_master == "NULL" } {
    utl::error FLW 952 "clock_trunk: no $::env(TOP_UNTREED_GATE) for $master"
  }
  set count 1
  while { $count * $::env(TOP_GATE_GROUP_SINKS) < [llength $sinks] } {
    set count [expr { $count * 2 }]
  }
  set groups [gate_groups $sinks $count]
  $inst swapMaster $gate_master
  place_on_group $inst [lindex $groups 0]
  set part 1
  foreach group [lrange $groups 1 end] {
    set name [$inst getName]
    set clone [odb::dbInst_create $block $gate_master ${name}_part$part]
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
  incr untreed
}
puts "clock_trunk: trees on [llength $::top_tree_nets] nets, $untreed small gates without a tree\
 and $clones clones of them"
global_connect
