# cuero_rdo after global route

# Repair on global route parasitics, then route every net again
# The stage's own repair ends in incremental routes, which ran for over 25
# minutes on a single thread around the residual overflow of a few gcells
# (top_be_6, top_be_14). A second whole route takes about seven minutes.
if { $::env(TOP_GRT_REPAIR) } {
  estimate_parasitics -global_routing
  puts "post_global_route: before repair"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
  detailed_placement -max_displacement $::env(TOP_MAX_DISPLACEMENT)
  global_connect
  set resistance_aware [expr { $::env(ENABLE_RESISTANCE_AWARE) ? "-resistance_aware" : "" }]
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS) {*}$resistance_aware
  estimate_parasitics -global_routing
  puts "post_global_route: after repair"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
