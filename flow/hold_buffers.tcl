# Hold buffers by class

# Stop with a verdict the checks can read
proc fail { message } {
  puts "CHECK hold_buffers FAIL: $message"
  exit 1
}

# Name hold buffers as the repair does
proc is_hold { inst } {
  return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

# Tell buffers by their name or master
proc is_buffer { inst } {
  return [expr { [is_hold $inst] || [regexp {^(BUF|HB)} [[$inst getMaster] getName]] }]
}

# Name a pin for the messages
proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Return the input and output pins of a buffer
proc buffer_pins { inst } {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    } elseif { [$iterm isOutputSignal] } {
      lappend outputs $iterm
    }
  }
  if { [llength $inputs] != 1 || [llength $outputs] != 1 } {
    error "[$inst getName] ([[$inst getMaster] getName]) is not a buffer"
  }
  return [list [lindex $inputs 0] [lindex $outputs 0]]
}

# Walk back through buffers to the first other driver
proc source_of { inst } {
  if { [dict exists $::sources $inst] } {
    return [dict get $::sources $inst]
  }
  if { [dict exists $::walking $inst] } {
    error "[$inst getName] is on a loop of buffers"
  }
  dict set ::walking $inst 1
  set input [lindex [buffer_pins $inst] 0]
  set net [$input getNet]
  if { $net == "NULL" } {
    error "[pin_name $input] is open"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] in { INPUT INOUT } } {
      lappend drivers [list port $bterm]
    }
  }
  if { [llength $drivers] != 1 } {
    error "[$net getName] at [pin_name $input] has [llength $drivers] drivers"
  }
  lassign [lindex $drivers 0] kind driver
  if { $kind == "port" } {
    set source port
  } elseif { [is_buffer [$driver getInst]] } {
    set source [source_of [$driver getInst]]
  } else {
    set source cell
  }
  dict unset ::walking $inst
  dict set ::sources $inst $source
  return $source
}

# Sort a load that is not a buffer: a scan input, a lane input, or other
proc load_kinds { iterm } {
  set inst [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if { [string match SDF* $master_name] && $pin == "SI" } {
    return { scan 1 partition 0 }
  }
  if { $::level == "top" && $master_name == "rdo_lane" } {
    return [list scan [string match {scan_in*} $pin] partition 1]
  }
  return { scan 0 partition 0 }
}

# Walk forward through buffers to every other load and note whether all of
# them are scan inputs and whether any is a lane input. Buffers that are not
# hold buffers are followed too, because the top's drop buffers sit between
# the repair's chains and the lane pins.
proc loads_of { inst } {
  if { [dict exists $::loads $inst] } {
    return [dict get $::loads $inst]
  }
  if { [dict exists $::walking $inst] } {
    error "[$inst getName] is on a loop of buffers"
  }
  dict set ::walking $inst 1
  set output [lindex [buffer_pins $inst] 1]
  set net [$output getNet]
  if { $net == "NULL" } {
    error "[pin_name $output] is open"
  }
  set result { count 0 scan 1 partition 0 }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [is_buffer $load] } {
      set kinds [loads_of $load]
    } else {
      set kinds [dict merge { count 1 } [load_kinds $iterm]]
    }
    dict incr result count [dict get $kinds count]
    dict set result scan [expr { [dict get $result scan] && [dict get $kinds scan] }]
    dict set result partition [expr { [dict get $result partition] || [dict get $kinds partition] }]
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] in { OUTPUT INOUT } } {
      dict incr result count
      dict set result scan 0
    }
  }
  dict unset ::walking $inst
  dict set ::loads $inst $result
  return $result
}

# Read the settings
foreach name { HOLD_ODB HOLD_LEVEL } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "$name is not set"
  }
}
set path $::env(HOLD_ODB)
set level $::env(HOLD_LEVEL)
if { $level ni { lane top } } {
  fail "HOLD_LEVEL is $level, not lane or top"
}

# Read the database
puts "hold_buffers: reading the $level from $path"
if { ![file isfile $path] } {
  fail "no database $path"
}
set db [odb::dbDatabase_create]
if { [catch { odb::read_db $db $path } message] } {
  fail "cannot read $path ($message)"
}
set chip [$db getChip]
if { $chip == "NULL" || [$chip getBlock] == "NULL" } {
  fail "$path has no block"
}
set block [$chip getBlock]

# Find the hold buffers and the lane instances
set lanes 0
set hold_buffers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "rdo_lane" } {
    incr lanes
  }
  if { [is_hold $inst] } {
    lappend hold_buffers $inst
  }
}

# Check the level against the lane instances
if { $level == "top" && $lanes == 0 } {
  fail "$path has no rdo_lane instance, so it is not the top"
}
if { $level == "lane" && $lanes > 0 } {
  fail "$path has $lanes rdo_lane instances, so it is not the lane"
}
set lane_note [expr { $level == "top" ? ", $lanes lane instances" : "" }]
puts "hold_buffers: [$block getName] has [llength [$block getInsts]] instances$lane_note and\
  [llength $hold_buffers] hold buffers"

# Sort every hold buffer
set ::sources [dict create]
set ::loads [dict create]
set classes [dict create scan_only 0 partition_input 0 both 0 functional 0]
set masters [dict create]
set undecided {}
foreach inst $hold_buffers {
  set ::walking [dict create]
  if { [catch { set source [source_of $inst] } message] } {
    lappend undecided "[$inst getName]: $message"
    continue
  }
  set ::walking [dict create]
  if { [catch { set kinds [loads_of $inst] } message] } {
    lappend undecided "[$inst getName]: $message"
    continue
  }
  if { [dict get $kinds count] == 0 } {
    lappend undecided "[$inst getName]: no load"
    continue
  }
  set scan [dict get $kinds scan]
  if { $level == "lane" } {
    set partition [expr { $source == "port" }]
  } else {
    set partition [dict get $kinds partition]
  }
  if { $scan && $partition } {
    dict incr classes both
  } elseif { $scan } {
    dict incr classes scan_only
  } elseif { $partition } {
    dict incr classes partition_input
  } else {
    dict incr classes functional
  }
  dict incr masters [[$inst getMaster] getName]
}
if { [llength $undecided] > 0 } {
  foreach line [lrange $undecided 0 9] {
    puts "hold_buffers: undecided $line"
  }
  fail "[llength $undecided] hold buffers of the $level in $path have no class"
}

# Report the classes and masters
dict for {class count} $classes {
  puts "hold_buffers: $level $class $count"
}
puts "hold_buffers: $level total [llength $hold_buffers]"
foreach name [lsort [dict keys $masters]] {
  puts "hold_buffers: $level master $name [dict get $masters $name]"
}
puts "CHECK hold_buffers PASS"
