# cuero_rdo: M7 keep-outs along the lanes' M6 pin edges
#
# Each lane has M6 pins on its west and east edges, 0.069 um long, and its
# abstract covers M6 over the whole lane with an obstruction. M7 is free
# over the lanes, so the router can run a net down an M7 track just inside
# a lane edge and drop a VIA67 there. That via's M6 landing reaches 27 nm
# either side of its centre, so on any M7 track inside the edge it passes a
# pin's end, or lies wholly, in the obstruction: a short on M6 between the
# net and the lane. The router kept one such short from its 12th iteration
# to its last (release record, section release_12); sign-off's routing
# check read three on lane 0's west edge in an earlier build, two of them
# below its pins. An M7 keep-out along each such edge makes the router
# reach the pins on M6 from outside the lane.
#
# The keep-outs are routing obstructions: global route and detailed route
# see them, and post_detail_route.tcl removes them once the nets are
# routed, so that the routed database holds the wires alone.

# Keep-out boxes in database units, one for each lane edge that carries M6
# pins, over the lane's whole height: from TOP_LANE_KEEPOUT_OUT um outside
# the edge to TOP_LANE_KEEPOUT_IN um inside it. A via whose landing enters
# the obstruction anywhere along the edge is a short, not at the pins alone
# (two of the three shorts of the earlier build lay below lane 0's pins).
proc cuero_lane_pin_keepout_boxes { } {
  set block [ord::get_db_block]
  set inside [ord::microns_to_dbu $::env(TOP_LANE_KEEPOUT_IN)]
  set outside [ord::microns_to_dbu $::env(TOP_LANE_KEEPOUT_OUT)]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != "rdo_lane" } {
      continue
    }
    set outline [$inst getBBox]
    set west [$outline xMin]
    set east [$outline xMax]
    set sides {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      set on_m6 0
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if { [[$box getTechLayer] getName] == "M6" } {
            set on_m6 1
          }
        }
      }
      set pin [$iterm getBBox]
      if { $on_m6 && [$pin xMin] == $west && "west" ni $sides } {
        lappend sides west
      } elseif { $on_m6 && [$pin xMax] == $east && "east" ni $sides } {
        lappend sides east
      }
    }
    foreach side [lsort $sides] {
      if { $side == "west" } {
        set x1 [expr { $west - $outside }]
        set x2 [expr { $west + $inside }]
      } else {
        set x1 [expr { $east - $inside }]
        set x2 [expr { $east + $outside }]
      }
      lappend boxes [list [$inst getName] $side $x1 [$outline yMin] $x2 [$outline yMax]]
    }
  }
  return $boxes
}

proc cuero_lane_pin_keepouts_add { } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  set boxes [cuero_lane_pin_keepout_boxes]
  if { [llength $boxes] == 0 } {
    utl::error FLW 980 "lane_pin_keepout: no lane edge with M6 pins found"
  }
  foreach entry $boxes {
    lassign $entry name side x1 y1 x2 y2
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
  }
  puts [format "lane_pin_keepout: %d M7 keep-outs along the lanes' M6 pin edges, from %.3f um outside to %.3f um inside" \
    [llength $boxes] $::env(TOP_LANE_KEEPOUT_OUT) $::env(TOP_LANE_KEEPOUT_IN)]
}

proc cuero_lane_pin_keepouts_remove { } {
  set block [ord::get_db_block]
  set wanted {}
  foreach entry [cuero_lane_pin_keepout_boxes] {
    lappend wanted [lrange $entry 2 5]
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] != "M7" } {
      continue
    }
    set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { $key in $wanted } {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if { $removed != [llength $wanted] } {
    utl::error FLW 981 "lane_pin_keepout: removed $removed M7 keep-outs, expected [llength $wanted]"
  }
  puts "lane_pin_keepout: removed $removed M7 keep-outs after detailed route"
}
