# Lane utilization and top channels

set target_pct 53.0
set tolerance_pct 1.0
set channel_limit_um 12.0
set failures {}

proc finish { verdict } {
  puts "CHECK outline $verdict"
  exit [expr { $verdict == "PASS" ? 0 : 1 }]
}

proc open_database { variable } {
  if { ![info exists ::env($variable)] } {
    finish "FAIL: $variable is not set"
  }
  set path $::env($variable)
  if { ![file readable $path] } {
    finish "FAIL: missing database $path"
  }
  set db [odb::dbDatabase_create]
  if { [catch { odb::read_db $db $path } message] } {
    finish "FAIL: cannot read $path ($message)"
  }
  puts "outline: reading $path"
  return $db
}

# Measure the lane's cells, taps and SRAMs over its core at the floorplan
set db [open_database OUTLINE_LANE_ODB]
set block [[$db getChip] getBlock]
set area_unit [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $area_unit }]
if { $core_area <= 0 } {
  finish "FAIL: the lane database has no core area"
}
set used { cells 0.0 taps 0.0 macros 0.0 }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $area_unit }]
  if { [$master isFiller] } {
    continue
  } elseif { [$master isBlock] } {
    dict set used macros [expr { [dict get $used macros] + $area }]
  } elseif { [$master getType] in { CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST } } {
    dict set used taps [expr { [dict get $used taps] + $area }]
  } else {
    dict set used cells [expr { [dict get $used cells] + $area }]
  }
}
set used_area [expr { [dict get $used cells] + [dict get $used taps] + [dict get $used macros] }]
set utilization [expr { 100.0 * $used_area / $core_area }]
puts [format "outline: lane core %.3f x %.3f um, %.1f um2" [expr { [$core dx] / sqrt($area_unit) }] \
  [expr { [$core dy] / sqrt($area_unit) }] $core_area]
puts [format "outline: lane cells %.1f, taps %.1f, SRAMs %.1f um2, utilization %.2f%% (%.1f%% +- %.1f)" \
  [dict get $used cells] [dict get $used taps] [dict get $used macros] $utilization $target_pct $tolerance_pct]
if { abs($utilization - $target_pct) > $tolerance_pct } {
  lappend failures [format "lane utilization %.2f%%" $utilization]
}
odb::dbDatabase_destroy $db

# Read the top, a DEF with the kit's technology and the lane's abstract
if { [info exists ::env(OUTLINE_TOP_ODB)] && [string match *.def $::env(OUTLINE_TOP_ODB)] } {
  foreach variable { OUTLINE_TECH_LEF OUTLINE_LANE_LEF OUTLINE_TOP_ODB } {
    if { ![info exists ::env($variable)] || ![file readable $::env($variable)] } {
      finish "FAIL: $variable is not set or not readable"
    }
  }
  puts "outline: reading $::env(OUTLINE_TOP_ODB)"
  read_lef $::env(OUTLINE_TECH_LEF)
  read_lef $::env(OUTLINE_LANE_LEF)
  read_def $::env(OUTLINE_TOP_ODB)
  set block [ord::get_db_block]
} else {
  set db [open_database OUTLINE_TOP_ODB]
  set block [[$db getChip] getBlock]
}
set dbu [$block getDbUnitsPerMicron]
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "rdo_lane" } {
    set box [$inst getBBox]
    lappend lanes [list [string map {\\ ""} [$inst getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
puts "outline: [llength $lanes] lane instances at the top"
if { [llength $lanes] != 8 } {
  finish "FAIL: the top holds [llength $lanes] lanes, not 8"
}

# Measure the channel to the nearest facing lane east and north of each lane
set widest 0
foreach lane $lanes {
  lassign $lane name x0 y0 x1 y1
  foreach direction { east north } {
    set nearest ""
    foreach other $lanes {
      lassign $other other_name u0 v0 u1 v1
      if { $direction == "east" && $u0 >= $x1 - 1 && $v0 < $y1 && $v1 > $y0 } {
        set gap [expr { $u0 - $x1 }]
      } elseif { $direction == "north" && $v0 >= $y1 - 1 && $u0 < $x1 && $u1 > $x0 } {
        set gap [expr { $v0 - $y1 }]
      } else {
        continue
      }
      if { $other_name != $name && ($nearest == "" || $gap < [lindex $nearest 1]) } {
        set nearest [list $other_name $gap]
      }
    }
    if { $nearest == "" } {
      continue
    }
    lassign $nearest other_name gap
    puts [format "outline: %s channel %.3f um between %s and %s" $direction [expr { double($gap) / $dbu }] \
      $name $other_name]
    set widest [expr { max($widest, $gap) }]
    if { $gap > $channel_limit_um * $dbu } {
      lappend failures [format "%.3f um between %s and %s" [expr { double($gap) / $dbu }] $name $other_name]
    }
  }
}
puts [format "outline: widest channel %.3f um (at most %.1f)" [expr { double($widest) / $dbu }] $channel_limit_um]

if { [llength $failures] > 0 } {
  finish "FAIL: [join [lrange $failures 0 2] {, }][expr { [llength $failures] > 3 ? " and [expr { [llength $failures] - 3 }] more" : "" }]"
}
finish PASS
