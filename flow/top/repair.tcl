# cuero_rdo setup repair after detailed placement

# Join the placed cells to the supplies
global_connect

# Repair setup against the placement estimate, then legalize the new and
# resized cells and join them too
if { $::env(TOP_REPAIR_PASSES) > 0 } {
  estimate_parasitics -placement
  puts "repair: before"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  repair_timing -setup -setup_margin $::env(TOP_REPAIR_MARGIN) -max_passes $::env(TOP_REPAIR_PASSES)
  detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
  global_connect
  estimate_parasitics -placement
  puts "repair: after"
  report_worst_slack -max -digits 1
  report_tns -digits 1
}
