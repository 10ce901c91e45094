# Lane floorplan and scan checks

set failures 0
proc check { condition text } {
  global failures
  if { [uplevel 1 [list expr $condition]] } {
    puts "check_floorplan: pass $text"
  } else {
    puts "check_floorplan: FAIL $text"
    incr failures
  }
}

# Read the literal settings of the flow
set settings [dict create]
set handle [open $::env(CHECK_SETTINGS)]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^export\s+(\w+)\s*\??=\s*([^$]*)$} $line -> name value] } {
    dict set settings $name [string trim $value]
  }
}
close $handle
proc setting { name } {
  global settings
  if { ![dict exists $settings $name] } {
    error "check_floorplan: the settings give no $name"
  }
  return [dict get $settings $name]
}

# Routing layers M1 to M6, with signals from M2
check { [setting MIN_ROUTING_LAYER] == "M2" && [setting MAX_ROUTING_LAYER] == "M6" } \
  "routing layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER] (rails on M1)"

# Utilization at the floorplan: cells (flops already at their scan size),
# taps and SRAMs together over the whole core, as sign-off counts it
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_ODB)
set block [[$floorplan_db getChip] getBlock]
set area_unit [expr { double([[$floorplan_db getTech] getDbUnitsPerMicron]) ** 2 }]
set core [$block getCoreArea]
set core_area [expr { [$core dx] * [$core dy] / $area_unit }]
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isFiller] } {
    set used_area [expr { $used_area + [$master getWidth] * [$master getHeight] / $area_unit }]
  }
}
set utilization [expr { 100.0 * $used_area / $core_area }]
check { abs($utilization - 53.0) <= 1.0 } \
  [format "utilization at the floorplan %.1f%% of the core, cells, taps and SRAMs (53%% +- 1)" $utilization]

# The placed lane from here on
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set dbu [[$block getTech] getDbUnitsPerMicron]

# Macro columns: low halves flush west in MY, high halves flush east in R0
set west {}
set east {}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeram_256x64" } {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  set orient [$inst getOrient]
  if { [$box xMin] == [$core xMin] && $orient == "MY" && [regexp [setting LANE_LOW_MATCH] $name] } {
    lappend west [list [$box yMin] $name]
  } elseif { [$box xMax] == [$core xMax] && $orient == "R0" && ![regexp [setting LANE_LOW_MATCH] $name] } {
    lappend east [list [$box yMin] $name]
  } else {
    check 0 "macro $name at [$box xMin] [$box yMin] in $orient is in neither column"
  }
}
check { [llength $macros] == 2 * [setting LANE_ENGINES] } "[llength $macros] SRAMs found by master"
check { [llength $west] == [setting LANE_ENGINES] } "[llength $west] low halves flush west in MY"
check { [llength $east] == [setting LANE_ENGINES] } "[llength $east] high halves flush east in R0"

# Engine bands: engine e's two halves share one band, engine 0 at the south
set bands_ok 1
foreach column [list $west $east] {
  set engine 0
  foreach entry [lsort -integer -index 0 $column] {
    regexp [setting LANE_ENGINE_MATCH] [lindex $entry 1] -> index
    if { $index != $engine } {
      set bands_ok 0
    }
    incr engine
  }
}
foreach low [lsort -integer -index 0 $west] high [lsort -integer -index 0 $east] {
  if { [lindex $low 0] != [lindex $high 0] } {
    set bands_ok 0
  }
}
check $bands_ok "engine bands in order from the south, both halves level"

# Keep-outs: no row, and on a legal placement no cell, within the row halo
# of a macro
set halo_x [expr { round([setting MACRO_ROWS_HALO_X] * $dbu) }]
set halo_y [expr { round([setting MACRO_ROWS_HALO_Y] * $dbu) }]
proc in_keep_out { box } {
  global macros halo_x halo_y
  foreach macro $macros {
    set keep [$macro getBBox]
    if { [$box xMin] < [$keep xMax] + $halo_x && [$keep xMin] - $halo_x < [$box xMax]
         && [$box yMin] < [$keep yMax] + $halo_y && [$keep yMin] - $halo_y < [$box yMax] } {
      return 1
    }
  }
  return 0
}
set crossing_rows 0
foreach row [$block getRows] {
  incr crossing_rows [in_keep_out [$row getBBox]]
}
check { $crossing_rows == 0 } "$crossing_rows rows inside a macro keep-out"
if { [info exists ::env(CHECK_LEGAL)] } {
  set intruders 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] && [$inst isPlaced] } {
      incr intruders [in_keep_out [$inst getBBox]]
    }
  }
  check { $intruders == 0 } "$intruders cells inside a macro keep-out"
}

# Pins: group inputs and credits west on M6 near the south end, rates east
# on M6 near the south end, everything else north on M5, clk at the middle
set reach [expr { round([setting LANE_SIDE_PIN_REACH] * $dbu) }]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      if { [string match grp_* $name] || [string match credit* $name] } {
        set ok [expr { $layer == "M6" && [$box xMin] == [$die xMin] && $y <= $reach }]
      } elseif { [string match lrate_* $name] } {
        set ok [expr { $layer == "M6" && [$box xMax] == [$die xMax] && $y <= $reach }]
      } elseif { $name == "clk" } {
        set ok [expr { $layer == "M5" && [$box yMax] == [$die yMax]
          && abs($x - [$die xMax] / 2) <= $dbu }]
      } else {
        set ok [expr { $layer == "M5" && [$box yMax] == [$die yMax] }]
      }
      if { !$ok } {
        lappend misplaced "$name ($layer at [expr { $x / $dbu }] [expr { $y / $dbu }])"
      }
    }
  }
}
check { [llength $misplaced] == 0 } "[llength $misplaced] pins off their edge or layer [lrange $misplaced 0 4]"

# Scan: every flop a scan flop, on scan_en and on a chain
# A net is traced back through buffers and lockup latches to the pin or
# port that drives it.
set sources [dict create]
proc source_of { net } {
  global sources
  if { $net == "NULL" } {
    return {}
  }
  if { [dict exists $sources $net] } {
    return [dict get $sources $net]
  }
  set found {}
  if { [llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] == "INPUT" } {
    set found [list port [[lindex [$net getBTerms] 0] getName]]
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB)} $master] } {
      set found [source_of [[$inst findITerm A] getNet]]
    } elseif { [string match DLL* $master] } {
      set found [source_of [[$inst findITerm D] getNet]]
    } else {
      set found [list pin $inst [[$iterm getMTerm] getName]]
    }
  }
  dict set sources $net $found
  return $found
}

set plain 0
set scan_flops {}
set gates_off 0
set enables_off 0
set open_inputs 0
set enable_source [list port [setting SCAN_ENABLE_PORT]]
set test_source [list port [setting SCAN_TEST_PORT]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match DFF* $master] } {
    incr plain
  } elseif { [string match SDF* $master] } {
    lappend scan_flops $inst
    if { [source_of [[$inst findITerm SE] getNet]] != $enable_source } {
      incr enables_off
    }
    if { [lindex [source_of [[$inst findITerm SI] getNet]] 0] == "" } {
      incr open_inputs
    }
  } elseif { [string match ICG* $master] } {
    if { [source_of [[$inst findITerm SE] getNet]] != $test_source } {
      incr gates_off
    }
  }
}
check { $plain == 0 && [llength $scan_flops] > 0 } "[llength $scan_flops] scan flops, $plain plain flops"
check { $enables_off == 0 } "$enables_off scan flops with SE off [setting SCAN_ENABLE_PORT]"
check { $gates_off == 0 } "$gates_off clock gates with SE off [setting SCAN_TEST_PORT]"
check { $open_inputs == 0 } "$open_inputs scan flops with an open SI"

# Walk each chain back from its output port to its input port
set on_chain [dict create]
set lengths {}
foreach domain [setting SCAN_DOMAINS] {
  foreach number [split [lindex [split $domain :] 1] ,] {
    set in_port [format [setting SCAN_IN_FORMAT] $number]
    set out_port [format [setting SCAN_OUT_FORMAT] $number]
    set source [source_of [[$block findBTerm $out_port] getNet]]
    set length 0
    set reached ""
    while { [lindex $source 0] == "pin" && [string match SDF* [[[lindex $source 1] getMaster] getName]]
            && [lindex $source 2] == "QN" } {
      set flop [lindex $source 1]
      if { [dict exists $on_chain $flop] } {
        break
      }
      dict set on_chain $flop $number
      incr length
      set source [source_of [[$flop findITerm SI] getNet]]
    }
    if { [lindex $source 0] == "port" } {
      set reached [lindex $source 1]
    }
    check { $length > 0 && $reached == $in_port } \
      "chain $number: $length flops from [expr { $reached == "" ? "no input port" : $reached }] to $out_port"
    lappend lengths $length
  }
}
set lengths [lsort -integer $lengths]
check { [lindex $lengths end] - [lindex $lengths 0] <= 1 } "chain lengths [lindex $lengths 0] to [lindex $lengths end]"
set off_chain [expr { [llength $scan_flops] - [dict size $on_chain] }]
check { $off_chain == 0 } "$off_chain scan flops off every chain"

if { $failures > 0 } {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks pass"
exit 0
