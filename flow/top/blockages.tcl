# cuero_rdo lane blockages

# Block placement over every lane and its row halo. The blockages are added
# after global placement, because the global placer counts them as fixed
# area inside every unit region and then diverges.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(TOP_LANE_HALO)]
set blocked 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "rdo_lane" } {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
    [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]
  incr blocked
}
puts "blockages: placement blocked over $blocked lanes"

# Join new cells to the supply nets
global_connect
