# Placement-stage CI checks

set failures 0
proc fail { text } {
  global failures
  puts "ci_check: FAIL $text"
  incr failures
}

# Load the libraries, the database and the constraints
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Refuse any constraint whose object query matches nothing
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::ci_check_$query
  proc $query { args } "
    set found \[::ci_check_$query {*}\$args\]
    if { !\[llength \$found\] } {
      fail \"constraint query '$query \$args' matches nothing\"
    }
    return \$found
  "
}
foreach sdc $::env(CHECK_SDC) {
  if { [catch { read_sdc $sdc } message] } {
    fail "reading $sdc: $message"
  }
}

# Report unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]

set endpoints {}
foreach line [split $report "\n"] {
  if { [regexp {^  (\S+)$} $line -> name] } {
    lappend endpoints $name
  }
}
if { [llength $endpoints] > 0 } {
  fail "[llength $endpoints] unconstrained endpoints, first [lrange $endpoints 0 9]"
} else {
  puts "ci_check: no unconstrained endpoint"
}

# Hold every macro inside the core, fixed and apart from the others
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { ![$inst isFixed] } {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  foreach {other other_box} $macro_boxes {
    if { [$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
         && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax] } {
      fail "macro $name overlaps $other"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "ci_check: [expr { [llength $macro_boxes] / 2 }] macros checked"

# Require every supply pin on a supply net
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      incr loose
      if { $loose <= 5 } {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
puts "ci_check: $loose supply pins off their nets"
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    fail "power grid of $net: $message"
  }
}

if { $failures > 0 } {
  puts "ci_check: $failures failures"
  exit 1
}
puts "ci_check: pass"
exit 0
