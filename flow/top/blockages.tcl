# cuero_rdo lane blockages

# Block placement over each lane row, its channels and its row halo. The top
# has only M7 over a lane, so a cell in a channel at a lane's height could
# reach a cell in the next channel only by a wire across the lane: repair's
# wire buffers, legalized into the channels, left 2-pin nets that no route
# inside their box could serve. With the channels blocked, every top cell
# sits in the spine or a strip. The blockages are added after global
# placement, because the global placer counts them as fixed area inside
# every unit region and then diverges.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(TOP_LANE_HALO)]
set rows [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "rdo_lane" } {
    continue
  }
  set box [$inst getBBox]
  set key [$box yMin]
  if { [dict exists $rows $key] } {
    lassign [dict get $rows $key] left bottom right top
    dict set rows $key [list [expr { min($left, [$box xMin]) }] $bottom [expr { max($right, [$box xMax]) }] $top]
  } else {
    dict set rows $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Find the fixed repeaters in the channels
set repeater_cells [dict create]
foreach inst [$block getInsts] {
  if { [$inst isFixed] && ![[$inst getMaster] isBlock] && ![regexp {^(TAP|PHY)_} [$inst getName]] } {
    dict set repeater_cells [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}

# Keep repeater islands halfway up each channel
# A wire between the spine and a strip that runs up a channel is about
# 190 um long, and from the strongest buffer it reached 331 ps of slew at
# SS (top_be_16), against the 320 ps limit. Repair's buffers in the
# channel were legalized into the spine or the strip at its ends. Each
# lane row keeps TOP_ISLAND_ROWS of its channel rows at the row's middle,
# the fixed scan repeaters' rows among them. The islands stay blocked until
# the repair after global route (post_global_route.tcl), so that only the
# buffers of the wires that run up the channel land in them.
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr { [$row_height yMax] - [$row_height yMin] }]
set island_rows [dict create]
dict for {key box} $rows {
  lassign $box left bottom right top
  set middle [expr { ($bottom + $top) / 2 }]
  set ys {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] >= $left && [$row_box xMax] <= $right \
      && [$row_box yMin] >= $bottom && [$row_box yMax] <= $top } {
      lappend ys [$row_box yMin]
    }
  }
  set ys [lsort -integer -unique $ys]
  set first 0
  while { $first < [llength $ys] && [lindex $ys $first] < $middle } {
    incr first
  }
  set first [expr { $first - $::env(TOP_ISLAND_ROWS) / 2 }]
  set last [expr { $first + $::env(TOP_ISLAND_ROWS) - 1 }]
  if { $::env(TOP_ISLAND_ROWS) > 0 && ($first < 0 || $last >= [llength $ys]) } {
    utl::error FLW 975 "blockages: no room for $::env(TOP_ISLAND_ROWS) island rows in the lane row at [ord::dbu_to_microns $key] um"
  }
  foreach y [lrange $ys $first $last] {
    dict set island_rows $y 1
  }
}
dict for {y x} $repeater_cells {
  if { ![dict exists $island_rows $y] } {
    utl::error FLW 976 "blockages: a fixed repeater at [ord::dbu_to_microns $y] um lies outside the islands"
  }
}

# Fixed cells in the islands' rows: repeaters, taps and end caps
set row_cells [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [$inst isFixed] && ![[$inst getMaster] isBlock] && [dict exists $island_rows [$box yMin]] } {
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Channel row spans by row
set channel_spans [dict create]
dict for {key box} $rows {
  lassign $box left bottom right top
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] >= $left && [$row_box xMax] <= $right \
      && [$row_box yMin] >= $bottom && [$row_box yMax] <= $top \
      && [dict exists $island_rows [$row_box yMin]] } {
      dict lappend channel_spans [$row_box yMin] [list [$row_box xMin] [$row_box xMax]]
    }
  }
}

# Block every channel and island site but those of the fixed cells. An
# island's blockages lie wholly inside its channel, which is how the repair
# after global route finds them; the legalizer counts a cell under a
# blockage as outside every row, so the fixed cells' sites stay free.
proc block_span { block left bottom right top cells } {
  set x $left
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell cell_left cell_right
    if { $cell_right <= $x || $cell_left >= $right } {
      continue
    }
    if { $cell_left > $x } {
      odb::dbBlockage_create $block $x $bottom $cell_left $top
    }
    set x [expr { max($x, $cell_right) }]
  }
  if { $x < $right } {
    odb::dbBlockage_create $block $x $bottom $right $top
  }
}
set islands 0
dict for {key box} $rows {
  lassign $box left bottom right top
  set left [expr { $left - $halo }]
  set right [expr { $right + $halo }]
  set low [expr { $bottom - $halo }]
  foreach row_y [lsort -integer [dict keys $island_rows]] {
    if { $row_y < $low || $row_y >= $top + $halo } {
      continue
    }
    if { $row_y > $low } {
      odb::dbBlockage_create $block $left $low $right $row_y
    }
    set cells {}
    if { [dict exists $row_cells $row_y] } {
      set cells [dict get $row_cells $row_y]
    }
    set x $left
    foreach span [lsort -integer -index 0 [dict get $channel_spans $row_y]] {
      lassign $span span_left span_right
      if { $span_left > $x } {
        odb::dbBlockage_create $block $x $row_y $span_left [expr { $row_y + $row_height }]
      }
      block_span $block $span_left $row_y $span_right [expr { $row_y + $row_height }] $cells
      incr islands
      set x $span_right
    }
    odb::dbBlockage_create $block $x $row_y $right [expr { $row_y + $row_height }]
    set low [expr { $row_y + $row_height }]
  }
  odb::dbBlockage_create $block $left $low $right [expr { $top + $halo }]
}
puts "blockages: placement blocked over [dict size $rows] lane rows and their channels,\
 with [dict size $island_rows] rows of [expr { $islands / max(1, [dict size $island_rows]) }] islands kept\
 and [dict size $repeater_cells] rows of fixed repeaters"

# Remove the channels' rows with their taps and end caps, which the
# legalizer would otherwise count as cells outside any row. The islands'
# rows stay, with their taps and end caps.
set channel_rows {}
set row_spans [dict create]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if { [dict exists $island_rows [$row_box yMin]] } {
    continue
  }
  dict for {key box} $rows {
    lassign $box left bottom right top
    if { [$row_box xMin] >= $left && [$row_box xMax] <= $right \
      && [$row_box yMax] > $bottom - $halo && [$row_box yMin] < $top + $halo } {
      lappend channel_rows $row
      dict lappend row_spans [$row_box yMin] [list [$row_box xMin] [$row_box xMax]]
    }
  }
}
set removed 0
foreach inst [$block getInsts] {
  if { ![regexp {^(TAP|PHY)_} [$inst getName]] } {
    continue
  }
  set inst_box [$inst getBBox]
  if { ![dict exists $row_spans [$inst_box yMin]] } {
    continue
  }
  foreach span [dict get $row_spans [$inst_box yMin]] {
    lassign $span span_left span_right
    if { [$inst_box xMin] >= $span_left && [$inst_box xMax] <= $span_right } {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
foreach row $channel_rows {
  odb::dbRow_destroy $row
}
puts "blockages: [llength $channel_rows] channel rows and $removed taps and end caps removed,\
 [dict size $island_rows] rows kept for the islands"

# Join new cells to the supply nets
global_connect
