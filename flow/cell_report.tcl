# Cell, area and Vt counts

read_db $::env(REPORT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
set scan_area [expr { [ord::dbu_to_microns [$scan_master getWidth]] \
  * [ord::dbu_to_microns [$scan_master getHeight]] }]

# Count logic cells, flops, macros and Vt flavours
set cells 0
set flops 0
set slvt 0
set logic_area 0.0
set scan_sized_area 0.0
set macro_area 0.0
set macros 0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    incr macros
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [$master getType] == "CORE_WELLTAP" || [$master getType] == "ENDCAP" } {
    set tap_area [expr { $tap_area + $area }]
    continue
  }
  if { [$master isFiller] } {
    continue
  }
  set name [$master getName]
  incr cells
  set logic_area [expr { $logic_area + $area }]
  if { [regexp {^(DFF|SDF)} $name] } {
    incr flops
    set scan_sized_area [expr { $scan_sized_area + max($area, $scan_area) }]
  } else {
    set scan_sized_area [expr { $scan_sized_area + $area }]
  }
  if { [string match *_ASAP7_75t_SL $name] } {
    incr slvt
  }
}

set core [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
puts [format "cells %d flops %d macros %d" $cells $flops $macros]
puts [format "logic_area_um2 %.1f scan_sized_area_um2 %.1f macro_area_um2 %.1f tap_area_um2 %.1f" \
  $logic_area $scan_sized_area $macro_area $tap_area]
puts [format "slvt_cells %d slvt_share_pct %.1f" $slvt [expr { 100.0 * $slvt / max($cells, 1) }]]

# Count cells, taps and macros over the whole core, as sign-off does
if { $core_area > 0 } {
  puts [format "core_area_um2 %.1f utilization_pct %.1f" $core_area \
    [expr { 100.0 * ($logic_area + $tap_area + $macro_area) / $core_area }]]
}

# Derive the outline at the starting utilization from the scan-sized cells
# and the macros. Taps do not exist yet, so they are taken as a share of the
# core, and the width is rounded to the nearest 0.432 um (sites and M4
# tracks) to stay within a tenth of a percent of the target.
if { [info exists ::env(REPORT_UTILIZATION)] } {
  set height $::env(REPORT_CORE_HEIGHT)
  set margin $::env(REPORT_MARGIN)
  set needed [expr { ($scan_sized_area + $macro_area) / ($::env(REPORT_UTILIZATION) - $::env(REPORT_TAP_SHARE)) }]
  set width [expr { round($needed / $height / 0.432) * 0.432 }]
  puts [format "outline core_needed_um2 %.1f core %.3f x %.3f die %.3f x %.3f" $needed \
    $width $height [expr { $width + 2 * $margin }] [expr { $height + 2 * $margin }]]
}
