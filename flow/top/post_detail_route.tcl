# cuero_rdo after detailed route

# The routed database keeps no routing obstruction: remove the M7 keep-outs
# that pre_global_route.tcl put along the lanes' M6 pin edges
source [file join [file dirname [info script]] lane_pin_keepout.tcl]
cuero_lane_pin_keepouts_remove
