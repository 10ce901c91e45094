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

# Find the fixed repeaters in the channels, and the cells of their rows
set repeater_cells [dict create]
foreach inst [$block getInsts] {
  if { [$inst isFixed] && ![[$inst getMaster] isBlock] && ![regexp {^(TAP|PHY)_} [$inst getName]] } {
    dict set repeater_cells [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set row_cells [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [$inst isFixed] && ![[$inst getMaster] isBlock] && [dict exists $repeater_cells [$box yMin]] } {
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Leave only the sites of those cells free in their rows, since the
# legalizer counts a cell under a blockage as outside every row
dict for {key box} $rows {
  lassign $box left bottom right top
  set left [expr { $left - $halo }]
  set right [expr { $right + $halo }]
  set low [expr { $bottom - $halo }]
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [expr { [$row_height yMax] - [$row_height yMin] }]
  foreach row_y [lsort -integer [dict keys $row_cells]] {
    if { $row_y < $low || $row_y >= $top + $halo } {
      continue
    }
    if { $row_y > $low } {
      odb::dbBlockage_create $block $left $low $right $row_y
    }
    set x $left
    foreach cell [lsort -integer -index 0 [dict get $row_cells $row_y]] {
      lassign $cell cell_left cell_right
      if { $cell_right <= $left || $cell_left >= $right } {
        continue
      }
      if { $cell_left > $x } {
        odb::dbBlockage_create $block $x $row_y $cell_left [expr { $row_y + $row_height }]
      }
      set x [expr { max($x, $cell_right) }]
    }
    odb::dbBlockage_create $block $x $row_y $right [expr { $row_y + $row_height }]
    set low [expr { $row_y + $row_height }]
  }
  odb::dbBlockage_create $block $left $low $right [expr { $top + $halo }]
}
puts "blockages: placement blocked over [dict size $rows] lane rows and their channels,\
 but for [dict size $repeater_cells] rows of fixed repeaters"

# Remove the channels' rows with their taps and end caps, which the
# legalizer would otherwise count as cells outside any row. A row that holds
# a fixed repeater stays, with its end caps.
set channel_rows {}
set row_spans [dict create]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if { [dict exists $repeater_cells [$row_box yMin]] \
    && [dict get $repeater_cells [$row_box yMin]] >= [$row_box xMin] \
    && [dict get $repeater_cells [$row_box yMin]] < [$row_box xMax] } {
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
 [dict size $repeater_cells] rows kept for fixed repeaters"

# Join new cells to the supply nets
global_connect
