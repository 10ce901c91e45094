# cuero_rdo after global route

# Repair on global route parasitics, then route every net again
# The stage's own repair ends in incremental routes, which ran for over 25
# minutes on a single thread around the residual overflow of a few gcells
# (top_be_6, top_be_14). A second whole route takes about seven minutes.
# Repair sees the new buffers' wires only as placed, so one round left
# -106.2 ps of the -181.8 (top_be_14). Two more rounds reached only -105.5
# ps, on port paths that repair does not buffer, for 26 minutes more, so the
# flow takes one.
set resistance_aware [expr { $::env(ENABLE_RESISTANCE_AWARE) ? "-resistance_aware" : "" }]
for { set round 1 } { $round <= $::env(TOP_GRT_REPAIR_ROUNDS) } { incr round } {
  estimate_parasitics -global_routing
  set setup_slack [sta::worst_slack_cmd max]
  puts [format "post_global_route: round %d, worst setup slack %.1f ps" $round [expr { $setup_slack * 1e12 }]]
  report_tns -digits 1
  if { $round > 1 && $setup_slack >= 0 } {
    break
  }

  # Repair slew, setup and hold, legalize the new cells and route again
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
  detailed_placement -max_displacement $::env(TOP_MAX_DISPLACEMENT)
  global_connect
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_$round.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS) {*}$resistance_aware
}

# Report the routes that detailed routing takes
estimate_parasitics -global_routing
puts "post_global_route: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
