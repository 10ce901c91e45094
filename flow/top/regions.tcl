# cuero_rdo unit regions

# Swap in the scan flops first, because the swap makes new instances
source [file join [file dirname [info script]] .. scan_swap.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# Find the lane rows, the spine between them and the strips around them
set lanes_left $core_right
set lanes_right $core_left
set spine_bottom $core_bottom
set spine_top $core_top
set lanes_top $core_bottom
set lanes_bottom $core_top
set column_middles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "rdo_lane" } {
    continue
  }
  set box [$inst getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  set lanes_left [expr { min($lanes_left, $left) }]
  set lanes_right [expr { max($lanes_right, $right) }]
  set lanes_top [expr { max($lanes_top, $top) }]
  set lanes_bottom [expr { min($lanes_bottom, $bottom) }]
  if { [$inst getOrient] == "R0" } {
    lappend column_middles [expr { ($left + $right) / 2 }]
    set spine_bottom [expr { max($spine_bottom, $top) }]
  } else {
    set spine_top [expr { min($spine_top, $bottom) }]
  }
}
set spine_middle [expr { ($spine_bottom + $spine_top) / 2 }]
set spine_low [expr { $spine_bottom + $halo_y }]
set spine_high [expr { $spine_top - $halo_y }]

# Collect each unit's instances by name
proc unit_cells { pattern } {
  set cells {}
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![regexp $pattern [$inst getName]] } {
      continue
    }
    lappend cells $inst
    set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] \
      * [ord::dbu_to_microns [$master getHeight]] }]
  }
  return [list $cells $area]
}

# Make an inclusive region for a unit, centred on a point and clipped to a box
proc unit_region { name pattern centre_x centre_y left bottom right top {density ""} } {
  if { $density == "" } {
    set density $::env(TOP_REGION_DENSITY)
  }
  lassign [unit_cells $pattern] cells area
  if { ![llength $cells] } {
    utl::error FLW 930 "regions: no instance matches $pattern for $name"
  }
  set width [expr { $right - $left }]
  set height [expr { $top - $bottom }]
  set needed [expr { $area / $density }]
  if { $width >= $height } {
    set span [expr { min($width, max($needed / $height, 20.0)) }]
    set left [expr { max($left, min($right - $span, $centre_x - $span / 2)) }]
    set right [expr { $left + $span }]
  } else {
    set span [expr { min($height, max($needed / $width, 20.0)) }]
    set bottom [expr { max($bottom, min($top - $span, $centre_y - $span / 2)) }]
    set top [expr { $bottom + $span }]
  }

  # Shrink the box onto whole sites and rows, so that no row is cut by it
  set core [[ord::get_db_block] getCoreArea]
  set core_left [ord::dbu_to_microns [$core xMin]]
  set core_bottom [ord::dbu_to_microns [$core yMin]]
  set left [expr { $core_left + ceil(($left - $core_left) / 0.054 - 1e-6) * 0.054 }]
  set right [expr { $core_left + floor(($right - $core_left) / 0.054 + 1e-6) * 0.054 }]
  set bottom [expr { $core_bottom + ceil(($bottom - $core_bottom) / 0.27 - 1e-6) * 0.27 }]
  set top [expr { $core_bottom + floor(($top - $core_bottom) / 0.27 + 1e-6) * 0.27 }]
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "regions: %s, %d cells of %.1f um2 in %.2f %.2f %.2f %.2f (%.0f%%)" $name \
    [llength $cells] $area $left $bottom $right $top \
    [expr { 100.0 * $area / (($right - $left) * ($top - $bottom)) }]]
  return [list $left $bottom $right $top]
}

# Dispatcher in the west strip beside the spine, collector in the whole east
# strip, AXI block in the north strip under its pins
unit_region dispatch {^u_dispatch/} 0 $spine_middle \
  $core_left $core_bottom [expr { $lanes_left - $halo_x }] $core_top
unit_region collect {^u_collect/} 0 $spine_middle \
  [expr { $lanes_right + $halo_x }] $core_bottom $core_right $core_top
set die_middle [expr { [ord::dbu_to_microns [[$block getDieArea] xMax]] / 2 }]
set axi_box [unit_region axi {^u_axi_regs/} [expr { $die_middle - 53 }] 0 \
  $core_left [expr { $lanes_top + $halo_y }] $core_right $core_top]

# Each row's broadcast copy sits at the west end of the strip beside its
# lanes' group pins, next to the dispatcher: the broadcast then runs east
# along the strip, with a drop down each channel, and crosses neither the
# spine nor a lane. The store command stage sits at the east end of the
# spine beside the collector that feeds it, so the commit bus runs west
# along the spine once and meets the source data coming east.
unit_region broadcast_south {^g_row\\\[0\\\]\.} $lanes_left 0 \
  $lanes_left $core_bottom $lanes_right [expr { $lanes_bottom - $halo_y }]
unit_region broadcast_north {^g_row\\\[1\\\]\.} $lanes_left 0 \
  $lanes_left [expr { $lanes_top + $halo_y }] [expr { [lindex $axi_box 0] - $halo_x }] $core_top
unit_region command {^(cw_|cr_|u_cw_gate)} $lanes_right $spine_middle \
  $lanes_left $spine_low $lanes_right $spine_high $::env(TOP_SPINE_REGION_DENSITY)

# Each column's source data merge sits in the spine over its two lanes'
# source data pins. Centred on the lane's middle, the merge took the lanes'
# data west and sent the merged data back east past the pins, and global
# route overflowed there (top_be_13, columns 1 and 2).
set lane_master [[ord::get_db] findMaster rdo_lane]
set pin_sum 0.0
set pin_count 0
foreach mterm [$lane_master getMTerms] {
  if { [regexp {^cs_data\[} [$mterm getName]] } {
    set box [$mterm getBBox]
    set pin_sum [expr { $pin_sum + ([$box xMin] + [$box xMax]) / 2.0 }]
    incr pin_count
  }
}
if { $pin_count == 0 } {
  utl::error FLW 931 "regions: the lane has no cs_data pins"
}
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set pin_offset [expr { [ord::dbu_to_microns [expr { round($pin_sum / $pin_count) }]] - $lane_width / 2 }]
puts [format "regions: source data pins %.2f um east of the lane's middle" $pin_offset]
set column_middles [lsort -real $column_middles]
for { set column 0 } { $column < [llength $column_middles] } { incr column } {
  unit_region merge_$column "^g_column\\\\\\\[$column\\\\\\\]\\.u_merge/" \
    [expr { [lindex $column_middles $column] + $pin_offset }] \
    $spine_middle $lanes_left $spine_low $lanes_right $spine_high $::env(TOP_SPINE_REGION_DENSITY)
}
