# Flat timing of the top with its lanes

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set session "$mode $corner"
puts "flat_timing: session $session"

# Read the cells of this corner, then both netlists
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_LANE_NETLIST)
link_design cuero_rdo

# Annotate each lane copy with the lane's parasitics, then the top's own nets
set lanes {}
foreach cell [get_cells *] {
  if { [get_property $cell ref_name] == "rdo_lane" } {
    lappend lanes $cell
  }
}
puts "flat_timing: [llength $lanes] lane instances"
if { [llength $lanes] != 8 } {
  error "flat_timing: expected 8 lane instances, found [llength $lanes]"
}
foreach cell $lanes {
  set path [get_full_name $cell]
  if { $::env(FLAT_LANE_SPEF) == "none" } {
    puts "flat_timing: note: no SPEF of the lane in $path"
    continue
  }
  puts "flat_timing: reading $::env(FLAT_LANE_SPEF) into $path"
  read_spef -path $path $::env(FLAT_LANE_SPEF)
}
if { $::env(FLAT_TOP_SPEF) == "none" } {
  puts "flat_timing: note: no SPEF of the top, so its own nets carry pin loads only"
} else {
  puts "flat_timing: reading $::env(FLAT_TOP_SPEF) into the top"
  read_spef $::env(FLAT_TOP_SPEF)
}

# Constrain with propagated clocks through both levels' trees. Before the
# top has a tree, its clocks can be held ideal and propagated from the
# lanes' clock pins only, as a balanced top tree would see them.
set top_tree [expr { $::env(FLAT_CLOCKS) == "propagated" }]
set ::clock_tree_built $top_tree

# Port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival, from the sign-off command's SDC library). Sign-off
# measures that mean on the top with the lanes as blocks, so over the top's
# own registers. Read flat, the lanes' registers would count too, and their
# deeper trees moved the reference 48.6 ps later in release_6 (705.9 ps
# against sign-off's 657.3 ps at SS), which took that much from every input
# budget and gave it to every output. The flat session takes the reference
# as sign-off does: the top register nearest the mean of the top's own
# registers, ranked as at_mean_arrival ranks them.
set ::flat_lane_names {}
foreach cell $lanes {
  lappend ::flat_lane_names [get_full_name $cell]
}
proc flat_in_lane { name } {
  foreach lane $::flat_lane_names {
    if { [string first "$lane/" $name] == 0 } {
      return 1
    }
  }
  return 0
}
proc flat_mean { pins } {
  set times {}
  dict for { pin corners } $pins {
    dict for { corner time } $corners {
      dict lappend times $corner $time
    }
  }
  return [dict map { corner values } $times { expr { [tcl::mathop::+ {*}$values] / [llength $values] } }]
}
proc flat_at_top_arrival { clock } {
  lassign [::clock_arrival::measure $clock] name pins means
  if { ![dict size $means] } {
    return [list -clock $name]
  }
  set top_pins [dict create]
  dict for { pin corners } $pins {
    if { ![flat_in_lane [get_full_name $pin]] } {
      dict set top_pins $pin $corners
    }
  }
  if { ![dict size $top_pins] } {
    error "flat_timing: $name reaches no register of the top"
  }
  set top_means [flat_mean $top_pins]
  set ranked {}
  dict for { pin corners } $top_pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if { ![dict exists $rising $name] } {
      continue
    }
    set off 0
    dict for { corner time } [dict get $rising $name] {
      set off [expr { max($off, abs($time - [dict get $top_means $corner])) }]
    }
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  if { ![llength $ranked] } {
    error "flat_timing: $name reaches every register of the top inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  dict for { corner time } $top_means {
    puts [format "flat_timing: note: %s port budgets count from %s, nearest the mean of the top's %d registers\
 (%.1f ps at %s; %.1f ps over all %d registers)" $name $label [dict size $top_pins] [expr { $time * 1e12 }] \
      $corner [expr { [dict get $means $corner] * 1e12 }] [dict size $pins]]
  }
  return [list -clock $name -reference_pin $pin]
}

foreach sdc $::env(FLAT_SDC) {
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  set count [regsub -all {\mat_mean_arrival\M} $text flat_at_top_arrival text]
  if { $count } {
    set copy [file join [file dirname $::env(FLAT_ANNOTATION)] "[file rootname [file tail $sdc]]_flat.sdc"]
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    puts "flat_timing: reading $sdc, with $count port references from the top's registers ($copy)"
    source $copy
  } else {
    puts "flat_timing: reading $sdc"
    source $sdc
  }
}
if { $top_tree } {
  set_propagated_clock [all_clocks]
} else {
  set lane_clock_pins {}
  foreach cell $lanes {
    foreach pin [get_pins -of_objects [get_nets "[get_full_name $cell]/clk"]] {
      if { ![get_property $pin is_hierarchical] && [get_property $pin direction] == "input" } {
        lappend lane_clock_pins $pin
      }
    }
  }
  set_propagated_clock $lane_clock_pins

  # The untreed top net would reach the lanes with the slew of one driver
  # for every register, so each lane takes the edge of a built tree.
  set_assigned_delay -net -from [get_ports clk] -to $lane_clock_pins 0
  set_assigned_transition 20 $lane_clock_pins

  # Clock the top's own registers at the lanes' mean register latency, as a
  # top tree balanced to the lanes would
  set lane_latencies {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if { [regexp {^g_lane} [get_full_name $pin]] } {
        lappend lane_latencies {*}[dict values $corners]
      }
    }
  }
  if { [llength $lane_latencies] == 0 } {
    error "flat_timing: no lane register latency found"
  }
  set lane_mean [expr { [tcl::mathop::+ {*}$lane_latencies] / [llength $lane_latencies] }]
  set_clock_latency [sta::time_sta_ui $lane_mean] [all_clocks]
  puts [format "flat_timing: note: top registers clocked at the lanes' mean register latency, %.1f ps" \
    [expr { $lane_mean * 1e12 }]]
  puts "flat_timing: note: top clocks ideal, propagated from the [llength $lane_clock_pins] loads of the lanes' clk"
}

# Read the timer's list of drivers without full parasitics
set annotation_report $::env(FLAT_ANNOTATION)
report_parasitic_annotation -report_unannotated > $annotation_report
set unannotated {}
set partial {}
set loads {}
set section ""
set stream [open $annotation_report]
while { [gets $stream line] >= 0 } {
  if { [regexp {^Found (\d+) unannotated drivers\.$} $line -> count] } {
    set section unannotated
    set reported(unannotated) $count
  } elseif { [regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count] } {
    set section partial
    set reported(partial) $count
  } elseif { $section == "partial" && [regexp {^  (\S+)$} $line -> load] && [llength $partial] } {
    dict lappend loads [lindex $partial end] $load
  } elseif { $section != "" && [regexp {^ (\S+)$} $line -> driver] } {
    lappend $section $driver
  } elseif { [string trim $line] != "" } {
    error "flat_timing: unparsed line in $annotation_report: $line"
  }
}
close $stream
foreach section { unannotated partial } {
  if { ![info exists reported($section)] || $reported($section) != [llength [set $section]] } {
    error "flat_timing: the $section drivers of $annotation_report do not match its count"
  }
}

proc find_pin { name } {
  set pin [get_pins -quiet $name]
  if { $pin == {} && [get_ports -quiet $name] != {} } {
    set pin [[sta::top_instance] find_pin [get_full_name [get_ports $name]]]
  }
  if { $pin == {} || $pin == "NULL" } {
    error "flat_timing: $name of the annotation report is neither a pin nor a port"
  }
  return $pin
}

proc load_count { net } {
  set count 0
  set pins [$net connected_pin_iterator]
  while { [$pins has_next] } {
    if { [[$pins next] is_load] } {
      incr count
    }
  }
  $pins finish
  return $count
}

# Name the lane instance that holds a pin, or the top
proc level_of { name } {
  set top [sta::top_instance]
  set instance [[find_pin $name] instance]
  if { $instance == $top } {
    return top
  }
  while { [$instance parent] != $top } {
    set instance [$instance parent]
  }
  if { [$instance is_leaf] } {
    return top
  }
  return [get_full_name $instance]
}

# Sort the unannotated drivers. A dummy load of the clock tree builder drives
# no net or a net with no load, and a reserved input is read by nothing, so
# neither has a wire to annotate.
set classes { no_net no_load unread_input unannotated partial_crossing partial_within }
foreach class $classes {
  set members($class) {}
}
foreach driver $unannotated {
  set pin [find_pin $driver]
  if { [$pin is_top_level_port] } {
    set net [[$pin term] net]
  } else {
    set net [$pin net]
  }
  if { $net == "NULL" } {
    set class no_net
  } elseif { [load_count $net] > 0 } {
    set class unannotated
  } elseif { [$pin is_top_level_port] } {
    set class unread_input
  } else {
    set class no_load
  }
  lappend members($class) $driver
}

# Sort the partly annotated drivers by where their unannotated loads lie. The
# nets that cross a lane pin are read joined, so a load behind a lane pin
# means that one level's SPEF lacks its side of the net.
foreach driver $partial {
  if { ![dict exists $loads $driver] } {
    error "flat_timing: $annotation_report lists no load of $driver"
  }
  set level [level_of $driver]
  set class partial_crossing
  foreach load [dict get $loads $driver] {
    if { [level_of $load] == $level } {
      set class partial_within
    }
  }
  lappend members($class) $driver
}
set counts {}
foreach class $classes {
  lappend counts $class [llength $members($class)]
}
puts "flat_timing: annotation $mode $corner $counts"
foreach class { unannotated partial_crossing partial_within } {
  foreach driver [lrange $members($class) 0 19] {
    puts "flat_timing: lacking $mode $corner $class $driver"
  }
}

# Report the worst and total negative slack, setup and hold
proc picoseconds { seconds } {
  return [format "%.1f" [expr { $seconds * 1e12 }]]
}
set setup_wns [picoseconds [sta::worst_slack_cmd max]]
set setup_tns [picoseconds [sta::total_negative_slack_cmd max]]
set hold_wns [picoseconds [sta::worst_slack_cmd min]]
set hold_tns [picoseconds [sta::total_negative_slack_cmd min]]
puts "flat_timing: result $mode $corner setup_wns_ps $setup_wns setup_tns_ps $setup_tns\
 hold_wns_ps $hold_wns hold_tns_ps $hold_tns"

# Name the ends of the worst path, setup and hold
foreach delay { max min } {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if { $path == "" } {
    error "flat_timing: no $delay path is timed"
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts "flat_timing: worst $mode $corner $delay slack_ps [picoseconds [$path slack]] from $start to $end"
}

# Report the paths through any lane data pin, worst first
set lane_pins [get_pins -of_objects $lanes -filter "name != clk"]
foreach delay { max min } {
  set paths [find_timing_paths -through $lane_pins -path_delay $delay -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    error "flat_timing: no $delay path crosses a lane boundary"
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts "flat_timing: crossing $mode $corner $delay slack_ps [picoseconds [$path slack]] from $start to $end"
}
report_checks -through $lane_pins -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields { fanout slew cap } -digits 1
report_checks -through $lane_pins -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields { fanout slew cap } -digits 1

# Measure the minimum input delay that the top gives each lane
# A lane's constraints count an input's delay from the early clock arrival
# at its reference register, the one nearest the mean of its registers, as
# at_mean_arrival picks it. The same difference is read here at every lane
# input, from the earliest data arrival at the pin's driver.
if { ![namespace exists ::clock_arrival] } {
  source /opt/signoff/sdc.tcl
}
set lane_registers [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    foreach lane $::flat_lane_names {
      if { [string first "$lane/" [get_full_name $pin]] == 0 } {
        dict lappend lane_registers $lane [list $pin [lindex [dict values $corners] 0]]
      }
    }
  }
}
proc earliest_arrival { pin { edges { rise fall } } } {
  set earliest ""
  foreach vertex [$pin vertices] {
    foreach edge $edges {
      set paths [$vertex path_iterator $edge min]
      while { [$paths has_next] } {
        set arrival [[$paths next] arrival]
        if { $earliest == "" || $arrival < $earliest } {
          set earliest $arrival
        }
      }
      $paths finish
    }
  }
  return $earliest
}
set earliest ""
foreach cell $lanes {
  set lane [get_full_name $cell]
  if { ![dict exists $lane_registers $lane] } {
    error "flat_timing: no register latency found in $lane"
  }
  set registers [dict get $lane_registers $lane]
  set mean [expr { [tcl::mathop::+ {*}[lmap entry $registers { lindex $entry 1 }]] / [llength $registers] }]
  set reference [lindex [lsort -real -index 0 [lmap entry $registers {
    list [expr { abs([lindex $entry 1] - $mean) }] [lindex $entry 0] }]] 0 1]
  set reference_early [earliest_arrival $reference rise]
  if { $reference_early == "" } {
    error "flat_timing: no early clock arrival at [get_full_name $reference]"
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if { [get_property $pin lib_pin_name] == "clk" } {
      continue
    }
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
      lappend drivers [find_pin [get_full_name $port]]
    }
    foreach driver $drivers {
      set arrival [earliest_arrival $driver]
      if { $arrival == "" } {
        continue
      }
      set delay [expr { $arrival - $reference_early }]
      if { $earliest == "" || $delay < [lindex $earliest 0] } {
        set earliest [list $delay [get_full_name $pin] [get_full_name $driver]]
      }
    }
  }
}
if { $earliest == "" } {
  error "flat_timing: no arrival found at any lane input"
}
puts "flat_timing: lane_inputs $mode $corner earliest_ps [picoseconds [lindex $earliest 0]]\
 at [lindex $earliest 1] from [lindex $earliest 2]"

# Report the worst paths overall
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
puts "flat_timing: session $session done"
