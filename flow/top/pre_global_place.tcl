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

# Join each buffer to its edge's unit
# The test inputs have no unit of their own, so their buffers were free:
# top_be_14 placed scan_in's in the spine, 190 um from its port, and the
# port's own wire ran up a channel on M3 with 609 ps of slew at SS. Their
# buffers join the south strip's broadcast region, which holds their ports'
# edge. The scan outputs' buffers stay free: in the south strip they left
# the lanes' own scan drivers the whole way down (-687 ps at placement).
set edge_units { coef_* dispatch rate_* collect commit_* collect s_axi_* axi scan_in* broadcast_south
  scan_en broadcast_south test_mode broadcast_south }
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
