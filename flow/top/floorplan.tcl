# cuero_rdo floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Find the lanes by master and order them by lane number
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "rdo_lane" } {
    continue
  }
  if { ![regexp {([0-9]+)} [$inst getName] -> number] } {
    utl::error FLW 920 "floorplan: no lane number in [$inst getName]"
  }
  lappend lanes [list $number $inst]
}
set lanes [lsort -integer -index 0 $lanes]
if { [llength $lanes] != 8 } {
  utl::error FLW 921 "floorplan: [llength $lanes] lanes, expected 8"
}

# Two rows of four between the strips: the south row in R0 and the north
# row in MX, so every lane's spine edge faces the spine between the rows.
set master [[ord::get_db] findMaster rdo_lane]
set lane_width [ord::dbu_to_microns [$master getWidth]]
set lane_height [ord::dbu_to_microns [$master getHeight]]
set row_left [expr { $core_left + $::env(TOP_WEST_STRIP) }]
set south_y [expr { $core_bottom + $::env(TOP_SOUTH_STRIP) }]
set north_y [expr { $south_y + $lane_height + $::env(TOP_SPINE) }]
set pitch [expr { $lane_width + $::env(TOP_CHANNEL) }]
foreach entry $lanes {
  lassign $entry number inst
  set column [expr { $number % 4 }]
  set x [expr { round(($row_left + $column * $pitch) / 0.432) * 0.432 }]
  if { $number < 4 } {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX
  }
  $inst setPlacementStatus LOCKED
}
set east_edge [expr { $row_left + 3 * $pitch + $lane_width }]
puts [format "floorplan: lanes from %.2f to %.2f, east strip %.2f wide, north strip %.2f high" \
  $row_left $east_edge [expr { $core_right - $east_edge }] \
  [expr { $core_top - $north_y - $lane_height }]]

# Cut rows around the lanes and insert taps
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Sort the ports onto their edges
set west_pins {}
set east_pins {}
set north_pins {}
set centre_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  if { [string match coef_* $name] } {
    lappend west_pins $name
  } elseif { [string match rate_* $name] || [string match commit_* $name] } {
    lappend east_pins $name
  } elseif { [string match s_axi_* $name] } {
    lappend north_pins $name
  } elseif { $name in {clk aclk rst_n aresetn} } {
    lappend centre_pins $name
  } else {
    lappend south_pins $name
  }
}
puts "floorplan: [llength $west_pins] west, [llength $east_pins] east, [llength $north_pins] north,\
 [llength $centre_pins] north centre, [llength $south_pins] south pins"

# Clocks and resets at the north centre, the AXI slave beside them
set middle [expr { $die_width / 2 }]
set_io_pin_constraint -pin_names $centre_pins -region top:[expr { $middle - 4 }]-[expr { $middle + 4 }]
set_io_pin_constraint -pin_names $north_pins -region top:[expr { $middle - 100 }]-[expr { $middle - 6 }]
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr { $middle - 20 }]-[expr { $middle + 20 }]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks \
  -corner_avoidance 4
