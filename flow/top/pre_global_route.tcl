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

# Let the stage's later global routes keep the residual overflow
# The flow's incremental global routes after repair take no arguments from
# the settings, and stopped on the merge's last overflowing gcells
# (GRT-0116, top_be_7).
if { [info commands ::global_route_stock] == "" } {
  rename ::global_route ::global_route_stock
  proc ::global_route { args } {
    if { "-allow_congestion" ni $args && "-start_incremental" ni $args } {
      lappend args -allow_congestion
    }
    ::global_route_stock {*}$args
  }
}
