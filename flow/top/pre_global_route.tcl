# cuero_rdo before global route

source [file join [file dirname [info script]] displacement.tcl]

# Reserve less of the upper layers
# The spine's horizontal demand beside each column's merge exceeded its
# tracks by 87 at the stock reserve of a quarter on every layer (top_be_5).
# M3 keeps that reserve and M2 a fifth, for pin access. M4 to M7 carry
# only the longer wires and keep a twentieth: a probe on the same database
# then left 9 overflowing gcells after 30 iterations, against 940 after 12
# with a tenth.
set_global_routing_layer_adjustment M2 $::env(TOP_M2_ADJUSTMENT)
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 $::env(TOP_UPPER_LAYER_ADJUSTMENT)

# Skip the stage's incremental global routes when its repair is off
# The stage's only incremental route then wraps the power recovery, which is
# off. An incremental route that meets residual overflow stops the stage
# (GRT-0116, top_be_7), and with -allow_congestion it drops the global
# routes, so that the parasitics estimate after it fails (EST-0005).
if { $::env(SKIP_INCREMENTAL_REPAIR) && [info commands ::global_route_stock] == "" } {
  rename ::global_route ::global_route_stock
  proc ::global_route { args } {
    if { "-start_incremental" in $args || "-end_incremental" in $args } {
      puts "pre_global_route: incremental global route skipped"
      return
    }
    ::global_route_stock {*}$args
  }
}

# M7 keep-outs along the lanes' M6 pin edges, seen by global and detailed
# route; post_detail_route.tcl removes them (lane_pin_keepout.tcl)
source [file join [file dirname [info script]] lane_pin_keepout.tcl]
cuero_lane_pin_keepouts_add
