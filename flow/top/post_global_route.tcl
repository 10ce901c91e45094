# cuero_rdo after global route

# Repair on global route parasitics, then route every net again
# The stage's own repair ends in incremental routes, which ran for over 25
# minutes on a single thread around the residual overflow of a few gcells
# (top_be_6, top_be_14). A second whole route takes about seven minutes.
# Repair sees the new buffers' wires only as placed, and the route after
# it took some of them along M2 and M3: one round at a 20% slew margin left
# -106.2 ps of the -181.8 and 43 pins over the slew limit (top_be_14), and
# three reached only -105.5 ps. At a 40% margin each round repairs most of
# what the last route left, and three rounds took top_be_15 from -135.6 ps
# and 163 pins to -43.7 ps and 4 pins, in 42 minutes on 4 cores. Before
# the rounds, the repeater islands in the channels open, and in each round
# the buffers that repair puts over a lane go to the row point that best
# splits their wires before they are legalized (islands.tcl).
#
# The detailed route may take another path than global route and lengthen
# a wire, and nothing after it adds a buffer, so the rounds end only when
# setup is met and the worst pin is TOP_GRT_SLEW_EXIT_MARGIN percent under
# its slew limit; when they end without that room, up to
# TOP_GRT_SLEW_ROUNDS more rounds repair slew alone.
set ::resistance_aware [expr { $::env(ENABLE_RESISTANCE_AWARE) ? "-resistance_aware" : "" }]
set ::slew_room_goal [expr { $::env(TOP_GRT_SLEW_EXIT_MARGIN) / 100.0 }]
source [file join [file dirname [info script]] islands.tcl]

# Worst slew slack as a fraction of its pin's limit (1 with no slew check)
proc cuero_slew_room { } {
  set room [sta::max_slew_check_slack_limit]
  if { $room > 1e29 } {
    return 1.0
  }
  return $room
}

proc cuero_grt_state { label } {
  estimate_parasitics -global_routing
  set setup_slack [sta::worst_slack_cmd max]
  set slew_pins [sta::max_slew_violation_count]
  set room [cuero_slew_room]
  puts [format "post_global_route: %s, worst setup slack %.1f ps, %d pins over their slew limit, worst slew %.1f%% of its limit" \
    $label [expr { $setup_slack * 1e12 }] $slew_pins [expr { (1.0 - $room) * 100.0 }]]
  report_tns -digits 1
  return [list $setup_slack $room]
}

proc cuero_grt_place_and_route { report } {
  cuero_place_off_lanes
  detailed_placement -max_displacement $::env(TOP_MAX_DISPLACEMENT)
  global_connect
  global_route -congestion_report_file $report {*}$::env(GLOBAL_ROUTE_ARGS) {*}$::resistance_aware
}

cuero_open_islands
set slew_met 0
for { set round 1 } { $round <= $::env(TOP_GRT_REPAIR_ROUNDS) } { incr round } {
  lassign [cuero_grt_state "round $round"] setup_slack room
  set slew_met [expr { $room >= $::slew_room_goal }]
  if { $round > 1 && $setup_slack >= 0 && $slew_met } {
    break
  }

  # Repair slew, setup and hold, legalize the new cells and route again
# Setup repair may not remove buffers: in release_6 its last round took
# out the whole wire buffer chain of scan_in[1] to lane 0, and the port
# buffer then drove 446 um of wire with 524 ps of slew.
  repair_design -slew_margin $::env(TOP_GRT_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -skip_buffer_removal
  cuero_grt_place_and_route $::env(REPORTS_DIR)/congestion_post_repair_$round.rpt
}

# Slew rounds: repair slew alone until the worst pin has its room
for { set round 1 } { $round <= $::env(TOP_GRT_SLEW_ROUNDS) } { incr round } {
  lassign [cuero_grt_state "slew round $round"] setup_slack room
  if { $room >= $::slew_room_goal } {
    break
  }
  repair_design -slew_margin $::env(TOP_GRT_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  cuero_grt_place_and_route $::env(REPORTS_DIR)/congestion_post_slew_$round.rpt
}

# Report the routes that detailed routing takes
lassign [cuero_grt_state "after repair"] setup_slack room
puts "post_global_route: after repair, [sta::max_slew_violation_count] pins over their slew limit"
if { $room < $::slew_room_goal } {
  puts [format "post_global_route: the worst pin keeps %.1f%% of its slew limit in hand, under the %s%% sought" \
    [expr { $room * 100.0 }] $::env(TOP_GRT_SLEW_EXIT_MARGIN)]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
