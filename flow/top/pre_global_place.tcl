# cuero_rdo before global placement

# Drop the reset tree's synthesis buffers
# The core reset register feeds units at both ends of the die through one
# inverter and one buffer that synthesis added. The placer put that buffer
# among its eastern loads, and repair then strung eight wire buffers from it
# back to the broadcast registers at the west end (-116 ps). Without it,
# repair builds the tree from the placement.
set block [ord::get_db_block]
set reset_buffers {}
set reset_register [$block findInst {rst_q$_DFF_P_}]
if { $reset_register == "NULL" } {
  utl::error FLW 961 "pre_global_place: no core reset register rst_q"
}
set register_net [[$reset_register findITerm QN] getNet]
set nets [list $register_net]
foreach iterm [$register_net getITerms] {
  if { [$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]] } {
    lappend nets [[[$iterm getInst] findITerm Y] getNet]
  }
}
while { [llength $nets] } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      lappend reset_buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
if { [llength $reset_buffers] } {
  remove_buffers {*}[lmap inst $reset_buffers { $inst getName }]
}
puts "pre_global_place: [llength $reset_buffers] buffers dropped from the reset tree"

# Reset pin registers
# The dispatcher and the collector each register rst_n once, to drop their
# ready port at once. Placed with their units beside the spine at the die's
# west and east ends, each was about 500 um from the pin at the north
# centre. The collector's rst_n wire was buffered diagonally over the lanes
# and along the spine: -32.8 ps after the tree and -275 ps at global route
# (top_be_9), all of it in the input's half period. A small region in the
# north strip, a fraction TOP_RESET_PIN_FRACTION of the way from the pin to
# the unit's strip, keeps that wire in the strip, off the lanes and the
# spine, and leaves the drop to the unit (about 160 um) to the register's
# output, whose paths to the ready port (179 ps of slack after the tree)
# and to the unit's registers have more time.
set die [$block getDieArea]
set core [$block getCoreArea]
set pin_x ""
foreach bpin [[$block findBTerm rst_n] getBPins] {
  set pin_x [ord::dbu_to_microns [[$bpin getBBox] xCenter]]
}
if { $pin_x == "" } {
  utl::error FLW 962 "pre_global_place: rst_n has no pin"
}
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set strip_top [expr { $core_bottom + floor(([ord::dbu_to_microns [$core yMax]] - $core_bottom) / 0.27 + 1e-6) * 0.27 }]
set strip_bottom [expr { $strip_top - 10 * 0.27 }]
foreach { name unit_x } [list u_dispatch $::env(TOP_WEST_STRIP) \
    u_collect [expr { [ord::dbu_to_microns [$die xMax]] - $::env(TOP_EAST_STRIP) / 2 }]] {
  set inst [$block findInst "$name/rst_pin_q\$_DFF_P_"]
  if { $inst == "NULL" } {
    utl::error FLW 963 "pre_global_place: no reset pin register in $name"
  }
  set x [expr { $pin_x + $::env(TOP_RESET_PIN_FRACTION) * ($unit_x - $pin_x) }]
  set left [expr { $core_left + round(($x - 5 - $core_left) / 0.054) * 0.054 }]
  set right [expr { $left + 185 * 0.054 }]
  if { [$inst getGroup] != "NULL" } {
    [$inst getGroup] removeInst $inst
  }
  set region [odb::dbRegion_create $block ${name}_reset_pin]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $strip_bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $strip_top]
  set group [odb::dbGroup_create $region ${name}_reset_pin]
  $group addInst $inst
  puts [format "pre_global_place: %s in %.2f %.2f %.2f %.2f" [$inst getName] $left $strip_bottom $right $strip_top]
}

# Buffer the ports here rather than in the flow's global placement step, so
# that each buffer joins the unit region on its port's edge. The placer
# keeps a cell out of every region that it does not belong to, so a free
# buffer of an east port landed in the spine's east end, 65 um from both
# its port and its collector load, and took two of the spine's tracks.
buffer_ports

# Keep the test ports' buffers beside their ports
# The test ports have no unit of their own, so their buffers were free:
# top_be_14 placed scan_in's in the spine, 190 um from its port, and the
# port's own wire ran up a channel on M3 with 609 ps of slew at SS. In the
# south broadcast region, which holds only the strip's west end, they sat
# 330 um from their ports (top_be_15). A region of their own spans the
# south strip under the test ports.
set test_left ""
set test_right ""
foreach bterm [$block getBTerms] {
  if { [regexp {^(scan_|test_mode)} [$bterm getName]] } {
    set x [ord::dbu_to_microns [[$bterm getBBox] xCenter]]
    set test_left [expr { $test_left == "" ? $x : min($test_left, $x) }]
    set test_right [expr { $test_right == "" ? $x : max($test_right, $x) }]
  }
}
set south_top [ord::dbu_to_microns [[[[$block findGroup broadcast_south] getRegion] getBoundaries] yMax]]
set test_left [expr { $core_left + round(($test_left - $::env(TOP_TEST_PORT_REACH) - $core_left) / 0.054) * 0.054 }]
set test_right [expr { $core_left + round(($test_right + $::env(TOP_TEST_PORT_REACH) - $core_left) / 0.054) * 0.054 }]
set region [odb::dbRegion_create $block test_ports]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $test_left] [$core yMin] [ord::microns_to_dbu $test_right] \
  [ord::microns_to_dbu $south_top]
odb::dbGroup_create $region test_ports
puts [format "pre_global_place: test port buffers in %.2f %.2f %.2f %.2f" $test_left $core_bottom $test_right $south_top]

# Join each buffer to its edge's unit
set edge_units { coef_* dispatch rate_* collect commit_* collect s_axi_* axi scan_* test_ports
  test_mode test_ports }
set joined [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set unit ""
  foreach { pattern name } $edge_units {
    if { [string match $pattern [$bterm getName]] } {
      set unit $name
      break
    }
  }
  if { $unit == "" } {
    continue
  }
  set group [$block findGroup $unit]
  if { $group == "NULL" } {
    utl::error FLW 960 "pre_global_place: no region group $unit"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![regexp {^(input|output)[0-9]+$} [$inst getName]] } {
      continue
    }
    if { [$inst getGroup] == "NULL" } {
      $group addInst $inst
      dict incr joined $unit
    }
  }
}
dict for { unit count } $joined {
  puts "pre_global_place: $count port buffers join $unit"
}

# Drive the lanes' scan outputs from the spine
# Chains 0 to 3 end on a lane pin in the spine, 200 um above their ports,
# and the channel between has no rows for a repeater. Free, their port
# buffers sat in the spine and drove the channel wire (top_be_15: 401 to
# 511 ps of slew at the ports). In the south strip alone, they left the
# lane's own scan driver the whole way (-687 ps at placement). A strong
# buffer in the spine now drives the channel wire to the port buffer in the
# strip, as the scan inputs' port buffers drive theirs up.
set launch_master [[ord::get_db] findMaster $::env(TOP_SCAN_LAUNCH_CELL)]
set spine [$block findGroup command]
if { $launch_master == "NULL" || $spine == "NULL" } {
  utl::error FLW 964 "pre_global_place: no master $::env(TOP_SCAN_LAUNCH_CELL) or spine group command"
}
set launched {}
foreach bterm [$block getBTerms] {
  if { ![string match {scan_out*} [$bterm getName]] } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set port_buffer [$iterm getInst]
    if { ![regexp {^output[0-9]+$} [$port_buffer getName]] } {
      continue
    }
    set buffer_input [$port_buffer findITerm A]
    set lane_net [$buffer_input getNet]
    set lane_driven 0
    foreach driver [$lane_net getITerms] {
      if { [$driver isOutputSignal] && [[[$driver getInst] getMaster] isBlock] } {
        set lane_driven 1
      }
    }
    if { !$lane_driven } {
      continue
    }
    set launch [odb::dbInst_create $block $launch_master [$port_buffer getName]_launch]
    set launch_net [odb::dbNet_create $block [$port_buffer getName]_launched]
    $buffer_input disconnect
    $buffer_input connect $launch_net
    [$launch findITerm A] connect $lane_net
    [$launch findITerm Y] connect $launch_net
    $spine addInst $launch
    lappend launched $port_buffer
  }
}
if { [llength $launched] != $::env(TOP_SCAN_LAUNCH_COUNT) } {
  utl::error FLW 965 "pre_global_place: [llength $launched] scan outputs driven from a lane, expected $::env(TOP_SCAN_LAUNCH_COUNT)"
}
puts "pre_global_place: [llength $launched] scan outputs launched from the spine by $::env(TOP_SCAN_LAUNCH_CELL)"

# Repeat the scan outputs halfway down the channel above their ports
# The channel's own rows are removed after global placement, except those
# that hold a fixed cell (blockages.tcl). The repeaters are fixed in four
# rows at the lane row's middle, clear of the channel's strap pair, since
# the whole channel run (185 um) gave 401 ps of slew or more at the port
# from any driver (top_be_15).
set port_x 0.0
foreach port_buffer $launched {
  set bterm [lindex [[[$port_buffer findITerm Y] getNet] getBTerms] 0]
  set port_x [expr { $port_x + [ord::dbu_to_microns [[$bterm getBBox] xCenter]] / [llength $launched] }]
}
set south_lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst getOrient] == "R0" } {
    lappend south_lanes [$inst getBBox]
  }
}
set south_lanes [lsort -command { apply { { a b } { expr { [$a xMin] - [$b xMin] } } } } $south_lanes]
set channel ""
for { set index 1 } { $index < [llength $south_lanes] } { incr index } {
  set left [[lindex $south_lanes [expr { $index - 1 }]] xMax]
  set right [[lindex $south_lanes $index] xMin]
  set distance [expr { abs(($left + $right) / 2.0 - [ord::microns_to_dbu $port_x]) }]
  if { $channel == "" || $distance < [lindex $channel 2] } {
    set channel [list $left $right $distance]
  }
}
lassign $channel channel_left channel_right
set lane_box [lindex $south_lanes 0]
set middle_y [expr { ([$lane_box yMin] + [$lane_box yMax]) / 2 }]
set repeater_master [[ord::get_db] findMaster $::env(TOP_SCAN_REPEATER_CELL)]
if { $repeater_master == "NULL" } {
  utl::error FLW 966 "pre_global_place: no master $::env(TOP_SCAN_REPEATER_CELL)"
}
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [[$wire getTechLayer] getName] == "M7" \
        && [$wire xMax] > $channel_left && [$wire xMin] < $channel_right } {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}
set channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] >= $channel_left && [$box xMax] <= $channel_right && [$box yMin] >= $middle_y } {
    lappend channel_rows $row
  }
}
set channel_rows [lrange [lsort -command { apply { { a b } { expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] } } } } $channel_rows] 0 [expr { [llength $launched] - 1 }]]
if { [llength $channel_rows] != [llength $launched] } {
  utl::error FLW 967 "pre_global_place: [llength $channel_rows] channel rows for [llength $launched] scan repeaters"
}
foreach port_buffer $launched row $channel_rows {
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set width [$repeater_master getWidth]
  set x [expr { [$row_box xMin] + 2 * $site }]
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap strap_left strap_right
    if { $x + $width + $site > $strap_left && $x < $strap_right + $site } {
      set x [expr { [$row_box xMin] + (($strap_right + $site - [$row_box xMin] + $site - 1) / $site) * $site }]
    }
  }
  if { $x + $width > [$row_box xMax] - 2 * $site } {
    utl::error FLW 968 "pre_global_place: no room for a scan repeater in [$row getName]"
  }
  set repeater [odb::dbInst_create $block $repeater_master [$port_buffer getName]_repeater]
  set repeater_net [odb::dbNet_create $block [$port_buffer getName]_repeated]
  set buffer_input [$port_buffer findITerm A]
  set launch_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $repeater_net
  [$repeater findITerm A] connect $launch_net
  [$repeater findITerm Y] connect $repeater_net
  $repeater setOrient [$row getOrient]
  $repeater setLocation $x [$row_box yMin]
  $repeater setPlacementStatus FIRM
  puts [format "pre_global_place: %s at %.3f %.3f" [$repeater getName] [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns [$row_box yMin]]]
}
global_connect

# Hold the port buffers through global placement
# Timing-driven placement starts its repair by removing buffers, the port
# buffers among them, and it left the test ports' region empty, so the
# placer diverged (GPL-0304). The hold ends after global placement.
foreach inst [$block getInsts] {
  if { [regexp {^(input|output)[0-9]+(_launch)?$} [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
