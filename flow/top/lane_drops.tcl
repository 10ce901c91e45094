# cuero_rdo lane drop buffers

# The top has only M7 over a lane, so a wire that reaches a lane pin on a
# channel edge must run along the spine or a strip and then up or down the
# channel. The global router's Steiner tree knows nothing of this: it joins
# the same group pin of four lanes by a trunk at the pins' height straight
# across the lanes, and its maze search never widens far enough to leave
# that trunk. A buffer at the channel's end, where it meets the strip or
# spine, gives each pin a branch of its own that stays in the channel, and
# the rest of the net then runs where the top has tracks.
set block [ord::get_db_block]
set drop_master [[ord::get_db] findMaster $::env(TOP_DROP_BUFFER)]
if { $drop_master == "NULL" } {
  utl::error FLW 970 "lane_drops: no master $::env(TOP_DROP_BUFFER)"
}
set halo [ord::microns_to_dbu $::env(TOP_LANE_HALO)]
set channel [ord::microns_to_dbu $::env(TOP_CHANNEL)]

# Find the lanes, their rows and the horizontal corridors between them
set core [$block getCoreArea]
set lanes {}
set row_bottom [$core yMax]
set row_top [$core yMin]
set spine_bottom [$core yMin]
set spine_top [$core yMax]
set lanes_left [$core xMax]
set lanes_right [$core xMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "rdo_lane" } {
    continue
  }
  lappend lanes $inst
  set box [$inst getBBox]
  set row_bottom [expr { min($row_bottom, [$box yMin]) }]
  set row_top [expr { max($row_top, [$box yMax]) }]
  set lanes_left [expr { min($lanes_left, [$box xMin]) }]
  set lanes_right [expr { max($lanes_right, [$box xMax]) }]
  if { [$inst getOrient] == "R0" } {
    set spine_bottom [expr { max($spine_bottom, [$box yMax]) }]
  } else {
    set spine_top [expr { min($spine_top, [$box yMin]) }]
  }
}
set ::corridors [list \
  [list [$core yMin] $row_bottom] \
  [list $spine_bottom $spine_top] \
  [list $row_top [$core yMax]]]

proc in_corridor { y } {
  foreach band $::corridors {
    if { $y >= [lindex $band 0] && $y <= [lindex $band 1] } {
      return 1
    }
  }
  return 0
}

proc pin_point { iterm } {
  lassign [$iterm getAvgXY] ok x y
  if { !$ok } {
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}

# Collect the channel-edge lane pins whose nets reach beyond the corridors
set drops {}
foreach lane $lanes {
  set box [$lane getBBox]
  if { [$lane getOrient] == "R0" } {
    set ends [list [expr { ([$core yMin] + $row_bottom) / 2 }] [expr { ($spine_bottom + $spine_top) / 2 }]]
  } else {
    set ends [list [expr { ($spine_bottom + $spine_top) / 2 }] [expr { ($row_top + [$core yMax]) / 2 }]]
  }
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    lassign [pin_point $iterm] x y
    if { $x - [$box xMin] < $halo } {
      set side west
      set channel_x [expr { [$box xMin] - $channel / 2 }]
    } elseif { [$box xMax] - $x < $halo } {
      set side east
      set channel_x [expr { [$box xMax] + $channel / 2 }]
    } else {
      continue
    }

    # The west and east strips are wide, and their units join the lanes
    # beside them directly
    if { $channel_x < $lanes_left || $channel_x > $lanes_right } {
      continue
    }

    # A net whose other pins all lie in the corridors or in the same channel
    # has an L-shaped route already
    set others {}
    set outside 0
    foreach other [$net getITerms] {
      if { $other == $iterm } {
        continue
      }
      lassign [pin_point $other] other_x other_y
      lappend others $other_y
      if { ![in_corridor $other_y] && abs($other_x - $channel_x) > $channel / 2 } {
        set outside 1
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] ok other_x other_y
      lappend others $other_y
      if { ![in_corridor $other_y] } {
        set outside 1
      }
    }
    if { !$outside || ![llength $others] } {
      continue
    }

    # Take the channel end nearer the net's other pins
    set best ""
    foreach end $ends {
      set cost [expr { abs($y - $end) }]
      foreach other_y $others {
        set cost [expr { $cost + abs($other_y - $end) / double([llength $others]) }]
      }
      if { $best == "" || $cost < [lindex $best 1] } {
        set best [list $end $cost]
      }
    }
    lappend drops [list $iterm $channel_x [lindex $best 0]]
  }
}

# Put a buffer at the channel end and hang the pin on it. The pin gets a
# net of its own between it and the buffer: for a lane input the buffer
# drives that net from the old one, and for a lane output the lane drives
# it and the buffer drives the old one. (Wiring every pin as an input left
# 198 lane outputs fighting their drop buffer on the new net, and the old
# net undriven, which equivalence found after routing in top_be_11.)
set count 0
set outputs 0
foreach drop $drops {
  lassign $drop iterm x y
  set net [$iterm getNet]
  set name "drop_$count"
  set inst [odb::dbInst_create $block $drop_master $name]
  set branch [odb::dbNet_create $block "${name}_net"]
  set lane_drives [$iterm isOutputSignal]
  $iterm disconnect
  $iterm connect $branch
  foreach pin [$inst getITerms] {
    if { [$pin isInputSignal] } {
      $pin connect [expr { $lane_drives ? $branch : $net }]
    } elseif { [$pin isOutputSignal] } {
      $pin connect [expr { $lane_drives ? $net : $branch }]
    }
  }
  $inst setLocation [expr { int($x) - [$drop_master getWidth] / 2 }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  incr count
  incr outputs $lane_drives
}

# Every net that a drop touches must have one driver
foreach drop $drops {
  lassign $drop iterm
  set branch [$iterm getNet]
  set buffer [[lindex [lsearch -all -inline -not [$branch getITerms] $iterm] 0] getInst]
  foreach net [list $branch [[$buffer findITerm [expr { [$iterm isOutputSignal] ? "Y" : "A" }]] getNet]] {
    set drivers 0
    foreach pin [$net getITerms] {
      incr drivers [$pin isOutputSignal]
    }
    incr drivers [llength [lsearch -all [lmap bterm [$net getBTerms] { $bterm getIoType }] INPUT]]
    if { $drivers != 1 } {
      utl::error FLW 971 "lane_drops: [$net getName] has $drivers drivers after the drop at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "lane_drops: $count drop buffers at the channel ends, $outputs of them on lane outputs"
global_connect
