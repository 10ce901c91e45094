# Legalizer reach

# Repair and tree buffers that land over a lane can only be legalized in a
# channel or strip, up to half a lane width away, which is beyond the
# legalizer's default reach. Every later detailed_placement of the stage,
# the flow's own included, gets the wider reach.
if { [info commands ::detailed_placement_stock] == "" } {
  rename ::detailed_placement ::detailed_placement_stock
  proc ::detailed_placement { args } {
    ::detailed_placement_stock -max_displacement $::env(TOP_MAX_DISPLACEMENT) {*}$args
  }
}
