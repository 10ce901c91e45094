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
dict for {key box} $rows {
  lassign $box left bottom right top
  odb::dbBlockage_create $block [expr { $left - $halo }] [expr { $bottom - $halo }] \
    [expr { $right + $halo }] [expr { $top + $halo }]
}
puts "blockages: placement blocked over [dict size $rows] lane rows and their channels"

# Remove the channels' rows with their taps and end caps, which the
# legalizer would otherwise count as cells outside any row
set channel_rows {}
set row_spans [dict create]
foreach row [$block getRows] {
  set row_box [$row getBBox]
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
puts "blockages: [llength $channel_rows] channel rows and $removed taps and end caps removed"

# Join new cells to the supply nets
global_connect
