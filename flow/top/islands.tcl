# cuero_rdo repeater islands and placement of repair buffers off the lanes

# Open the repeater islands that blockages.tcl keeps halfway up each
# channel: remove every placement blockage that lies wholly inside a
# channel, between two neighbouring lanes of one lane row.
proc cuero_open_islands {} {
  set block [ord::get_db_block]
  set lanes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "rdo_lane" } {
      lappend lanes [$inst getBBox]
    }
  }
  set channels {}
  foreach a $lanes {
    foreach b $lanes {
      if { [$a yMin] == [$b yMin] && [$b xMin] > [$a xMax] } {
        set between 0
        foreach c $lanes {
          if { [$c yMin] == [$a yMin] && [$c xMin] > [$a xMax] && [$c xMin] < [$b xMin] } {
            set between 1
          }
        }
        if { !$between } {
          lappend channels [list [$a xMax] [$a yMin] [$b xMin] [$a yMax]]
        }
      }
    }
  }
  set removed 0
  set area 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach channel $channels {
      lassign $channel left bottom right top
      if { [$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top } {
        set area [expr { $area + double([$box getDX]) * [$box getDY] }]
        odb::dbBlockage_destroy $blockage
        incr removed
        break
      }
    }
  }
  puts [format "islands: %d blockages removed from %d channels, %.1f um2 of rows opened" $removed \
    [llength $channels] [expr { $area / double([$block getDbUnitsPerMicron]) ** 2 }]]
  if { $::env(TOP_ISLAND_ROWS) > 0 && $removed == 0 } {
    utl::error FLW 977 "islands: no island blockage found"
  }
}

# Move each movable cell that lies off every row to the row point that best
# splits its wires: the point whose longest Manhattan distance to the other
# pins of the cell's nets is least. Repair puts its wire buffers on the
# straight line between their pins, which runs over the lanes; the
# legalizer then took each to the nearest free site, so that a buffer on a
# wire round a strip corner landed beside its driver and left one hop of
# 215 um (top_be_16, 414 ps of slew at SS). The legalizer that follows
# moves each cell only from the point chosen here.
proc cuero_place_off_lanes {} {
  set block [ord::get_db_block]
  set rows {}
  set row_index [dict create]
  set height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict lappend row_index [$box yMin] [list [$box xMin] [$box xMax]]
    set height [expr { [$box yMax] - [$box yMin] }]
  }
  set core_bottom [[$block getCoreArea] yMin]
  set tolerance [$block getDbUnitsPerMicron]
  set moved 0
  set distance 0.0
  foreach inst [$block getInsts] {
    if { [$inst isFixed] || [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set row_y [expr { $core_bottom + (([$box yMin] + [$box yMax]) / 2 - $core_bottom) / $height * $height }]
    set on_row 0
    if { [dict exists $row_index $row_y] } {
      foreach span [dict get $row_index $row_y] {
        if { $x >= [lindex $span 0] && $x < [lindex $span 1] } {
          set on_row 1
          break
        }
      }
    }
    if { $on_row } {
      continue
    }

    # The other pins of the cell's nets: an input's driver, an output's loads
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      set output [$iterm isOutputSignal]
      foreach other [$net getITerms] {
        if { [$other getInst] == $inst || [$other isOutputSignal] == $output } {
          continue
        }
        lassign [$other getAvgXY] ok px py
        if { !$ok } {
          set other_box [[$other getInst] getBBox]
          set px [expr { ([$other_box xMin] + [$other_box xMax]) / 2 }]
          set py [expr { ([$other_box yMin] + [$other_box yMax]) / 2 }]
        }
        lappend points [list $px $py]
      }
      foreach bterm [$net getBTerms] {
        set port_box [$bterm getBBox]
        lappend points [list [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }] \
          [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]]
      }
    }
    if { ![llength $points] } {
      continue
    }

    # For a row at height y, the longest distance is max(A - x, x + B)
    # with A = max(xi + ci) and B = max(ci - xi), ci = |y - yi|: least at
    # x = (A - B) / 2, clipped to the row.
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row $rows {
      lassign $row left bottom right top
      set y [expr { ($bottom + $top) / 2 }]
      set a -1e18
      set b -1e18
      foreach point $points {
        lassign $point px py
        set c [expr { abs($y - $py) }]
        set a [expr { max($a, $px + $c) }]
        set b [expr { max($b, $c - $px) }]
      }
      set low [expr { $left + $width / 2 }]
      set high [expr { $right - $width / 2 }]
      if { $high < $low } {
        continue
      }
      set px [expr { min($high, max($low, ($a - $b) / 2.0)) }]
      set cost [expr { max($a - $px, $px + $b) }]
      set shift [expr { abs($px - $x) + abs($y - ([$box yMin] + [$box yMax]) / 2) }]
      if { $best == "" || $cost < [lindex $best 0] - $tolerance \
        || ($cost < [lindex $best 0] + $tolerance && $shift < [lindex $best 3]) } {
        set best [list $cost [expr { round($px) - $width / 2 }] $bottom $shift]
      }
    }
    if { $best == "" } {
      continue
    }
    lassign $best cost new_x new_y shift
    $inst setLocation $new_x $new_y
    $inst setPlacementStatus PLACED
    incr moved
    set distance [expr { $distance + $shift }]
  }
  puts [format "islands: %d cells off the rows moved to the row points that best split their wires (%.1f um on average)" \
    $moved [expr { $moved ? $distance / $moved / [$block getDbUnitsPerMicron] : 0.0 }]]
}
