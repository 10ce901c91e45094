# rdo_lane floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Find the SRAMs by master and sort them by engine and half
set sram_master fakeram_256x64
set columns [dict create low {} high {}]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $sram_master } {
    continue
  }
  set name [$inst getName]
  if { ![regexp $::env(LANE_ENGINE_MATCH) $name -> engine] } {
    utl::error FLW 910 "floorplan: no engine index in $name"
  }
  set half [expr { [regexp $::env(LANE_LOW_MATCH) $name] ? "low" : "high" }]
  dict set columns $half $engine $inst
}
foreach half {low high} {
  set count [dict size [dict get $columns $half]]
  if { $count != $::env(LANE_ENGINES) } {
    utl::error FLW 911 "floorplan: $count $half-half SRAMs, expected $::env(LANE_ENGINES)"
  }
}

# Place the low halves flush west, mirrored so their pins face east, and the
# high halves flush east in R0. Each macro starts on the M4 track grid
# (0.048 um), so its pins sit on tracks.
set master [[ord::get_db] findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set band_pitch $::env(LANE_BAND_PITCH)
set track 0.048
foreach engine [lsort -integer [dict keys [dict get $columns low]]] {
  set y [expr { ceil(($core_bottom + $engine * $band_pitch) / $track - 1e-6) * $track }]
  set low [dict get $columns low $engine]
  set high [dict get $columns high $engine]
  place_macro -macro_name [$low getName] -location [list $core_left $y] -orientation MY -exact
  place_macro -macro_name [$high getName] -location [list [expr { $core_right - $sram_width }] $y] \
    -orientation R0 -exact
  $low setPlacementStatus LOCKED
  $high setPlacementStatus LOCKED
}

# Cut rows around the macros and insert taps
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
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" || $name == "clk" } {
    continue
  }
  if { [string match grp_* $name] || [string match credit* $name] } {
    lappend west_pins $name
  } elseif { [string match lrate_* $name] } {
    lappend east_pins $name
  } else {
    lappend north_pins $name
  }
}
puts "floorplan: [llength $west_pins] west, [llength $east_pins] east, [llength $north_pins] north pins"

# Put the clock at the middle of the north edge
place_pin -pin_name clk -layer M5 -location [list [expr { $die_width / 2 }] $die_height] \
  -pin_size {0.024 0.48} -force_to_die_boundary

# Put each chain's scan_in at the west end and its scan_out at the east end
# of its own share of the north edge. The chains are cut into vertical
# slices in that order, so each starts and ends at the spine.
set chains [lsearch -all -inline -regexp $north_pins {^scan_in\[}]
set share [expr { ($core_right - $core_left) / [llength $chains] }]
for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
  foreach {name x} [list scan_in\[$chain\] [expr { $core_left + $chain * $share + 2.0 }] \
                      scan_out\[$chain\] [expr { $core_left + ($chain + 1) * $share - 2.0 }]] {
    place_pin -pin_name $name -layer M5 -location [list $x $die_height] -pin_size {0.024 0.48} \
      -force_to_die_boundary
    set north_pins [lsearch -all -inline -not -exact $north_pins $name]
  }
}

# Place the groups near the south end of the side edges and along the spine
set south_reach $::env(LANE_SIDE_PIN_REACH)
set_io_pin_constraint -pin_names $west_pins -region left:$core_bottom-$south_reach
set_io_pin_constraint -pin_names $east_pins -region right:$core_bottom-$south_reach
set_io_pin_constraint -pin_names $north_pins -region top:$core_left-$core_right
place_pins -hor_layers M6 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -corner_avoidance 2
