# cuero_rdo clock balance

set block [ord::get_db_block]
set ::delay_master [[ord::get_db] findMaster $::env(TOP_DELAY_BUFFER)]

# Put a chain of delay buffers between a group's source net and its pins,
# in place of the group's earlier chain
proc balance_chain { group count } {
  set block [ord::get_db_block]
  lassign [dict get $::chain_groups $group] source pins
  foreach pin $pins {
    $pin disconnect
  }
  set old_nets {}
  set name [regsub -all {[^A-Za-z0-9_]+} $group _]
  for { set index 0 } { [set inst [$block findInst ${name}_delay_$index]] != "NULL" } { incr index } {
    lappend old_nets [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }
  lassign [trunk_point [lindex $pins 0]] x y
  set net $source
  for { set index 0 } { $index < $count } { incr index } {
    set net [trunk_buffer ${name}_delay_$index $::delay_master $x $y $net]
  }
  foreach pin $pins {
    $pin connect $net
  }
}

# Find the root buffer or clock port that a clock net hangs on
set ::balance_roots [dict create]
proc balance_root { net } {
  set visited {}
  set root ""
  while { $net != "NULL" } {
    if { [dict exists $::balance_roots $net] } {
      set root [dict get $::balance_roots $net]
      break
    }
    lappend visited $net
    if { [llength [$net getBTerms]] } {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      break
    }
    if { [regexp {^(?:clone_\d+_)?clk_(root|gates)_(west|east)$} [$driver getName] -> kind side] } {
      set root ${kind}_$side
      break
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      set root [$driver getName]
      break
    }
    set input [$driver findITerm A]
    if { $input == "NULL" } {
      set input [$driver findITerm CLK]
    }
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
  }
  foreach net $visited {
    dict set ::balance_roots $net $root
  }
  return $root
}

proc balance_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Lane insertion delay from the lane's timing view at a corner, in seconds.
# TOP_LANE_INSERTION picks the view's min or max clock tree arc, or their
# middle, or gives the slow and fast values in ps.
proc lane_insertion { corner } {
  set choice $::env(TOP_LANE_INSERTION)
  if { [string is double -strict [lindex $choice 0]] } {
    return [expr { [lindex $choice [expr { $corner == "slow" ? 0 : 1 }]] * 1e-12 }]
  }
  set files [expr { $corner == "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES) }]
  set view [lsearch -inline -glob $files *rdo_lane_*.lib]
  set handle [open $view]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] \
      {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)}]
    if { [regexp $pattern $text -> value] } {
      dict set values $kind [expr { $value * 1e-12 }]
    }
  }
  if { ![dict size $values] } {
    puts "clock_balance: $view has no clock tree arcs, lane insertion taken as 0"
    return 0.0
  }
  if { $choice == "mid" } {
    return [expr { ([dict get $values min] + [dict get $values max]) / 2 }]
  }
  return [dict get $values $choice]
}

# Mean latency of each group at each corner: the top's registers by strip,
# the lanes' registers by tap (pin arrival and insertion delay) and aclk
proc balance_measure {} {
  estimate_parasitics -placement
  set times [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set name [sta::get_full_name [$pin instance]]
      if { [dict exists $::stray_registers $name] } {
        set group [dict get $::stray_registers $name]
      } else {
        set group [balance_root [sta::sta_to_db_net [$pin net]]]
      }
      dict for {corner time} $corners {
        dict lappend times $group $corner $time
      }
    }
  }
  foreach iterm $::top_lane_clock_pins {
    set tap [balance_driver [$iterm getNet]]
    set vertex [lindex [[sta::find_pin "[[$iterm getInst] getName]/clk"] vertices] 0]
    dict for {corner time} [dict get [::clock_arrival::at_vertex $vertex rise 1] clk] {
      dict lappend times $tap $corner [expr { $time + $::lane_insertion($corner) }]
    }
  }
  set means [dict create]
  dict for {group corners} $times {
    dict for {corner values} $corners {
      dict set means $group $corner [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    }
    dict set means $group both [expr { ([dict get $means $group slow] + [dict get $means $group fast]) / 2 }]
  }
  return $means
}

proc balance_report { label means } {
  foreach corner {slow fast} {
    set line "clock_balance: $label $corner"
    set gated {}
    dict for {group corners} $means {
      set time [expr { [dict get $corners $corner] * 1e12 }]
      if { [regexp {^(root_|gates_|clk_lane_tap_|register_|aclk$)} $group] } {
        append line [format " %s %.1f" $group $time]
      } else {
        lappend gated $time
      }
    }
    if { [llength $gated] } {
      append line [format " gated %d from %.1f to %.1f" [llength $gated] [tcl::mathfunc::min {*}$gated] \
        [tcl::mathfunc::max {*}$gated]]
    }
    puts "$line ps"
  }
}

proc balance_stages { stages } {
  set total 0
  set line ""
  dict for {group count} $stages {
    incr total $count
    if { [regexp {^(root_|gates_|clk_lane_tap_|register_|aclk$)} $group] } {
      append line " $group $count"
    }
  }
  return "$total in all,$line"
}

# Time the built tree
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  set ::lane_insertion($corner) [lane_insertion $corner]
  puts [format "clock_balance: lane insertion delay %.1f ps at %s" [expr { $::lane_insertion($corner) * 1e12 }] $corner]
}

# Where each group's chain goes: ahead of its root buffer and the clones
# that the tree builder made of it, its lane tap, its clock gate, or the
# aclk tree's root buffers. The registers behind a clock gate form a group
# of their own, because the tree builder leaves each gated tree at its own
# depth.
set ::chain_groups [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^(?:clone_\d+_)?clk_(root|gates)_(west|east)$} [$inst getName] -> kind side] } {
    set group ${kind}_$side
    set pin [$inst findITerm A]
    set pins [expr { [dict exists $::chain_groups $group] ? [lindex [dict get $::chain_groups $group] 1] : {} }]
    dict set ::chain_groups $group [list [$pin getNet] [concat $pins [list $pin]]]
  }
}
for { set column 0 } { $column < 4 } { incr column } {
  set pin [[$block findInst clk_lane_tap_$column] findITerm A]
  dict set ::chain_groups clk_lane_tap_$column [list [$pin getNet] [list $pin]]
}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set pin [$inst findITerm CLK]
    dict set ::chain_groups [$inst getName] [list [$pin getNet] [list $pin]]
  }
}
# A register that the tree builder leaves on a trunk or root buffer's own
# net is clocked at that buffer's arrival, before the tree's leaves: the core
# reset register, which sits beside the west root's clone in the north strip,
# was 196 ps before the mean at SS, against the 30 ps that sign-off allows a
# register on a port path. Such a register gets a chain of its own.
set ::stray_registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match ICG* [$master getName]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
    continue
  }
  set driver [balance_driver [$clock_pin getNet]]
  if { [regexp {^(?:clone_\d+_)?clk_(root|gates|trunk)_} $driver] } {
    set group register_[regsub -all {[^A-Za-z0-9_]+} [$inst getName] _]
    dict set ::stray_registers [$inst getName] $group
    dict set ::chain_groups $group [list [$clock_pin getNet] [list $clock_pin]]
    puts "clock_balance: [$inst getName] hangs on $driver and gets a chain of its own"
  }
}

set axi_net [[$block findBTerm aclk] getNet]
dict set ::chain_groups aclk [list $axi_net [$axi_net getITerms]]

# Delay every group up to the latest root or lane tap, and aclk to the mean
# of the clk groups, on the mean of the slow and fast latencies, so that the
# chains' error is shared between the two corners. A stage's delay is
# learned for each group from its own last change: a chain that drives the
# clones of a root buffer across the spine gives 50 ps a stage where a lane
# tap gives 20, and one shared figure made the east root swing by 280 ps.
set default_delay [expr { $::env(TOP_DELAY_STAGE_PS) * 1e-12 }]
set stages [dict map {group entry} $::chain_groups { expr 0 }]
set stage_delays [dict map {group entry} $::chain_groups { set default_delay }]
set means [balance_measure]
balance_report "tree" $means
for { set pass 1 } { $pass <= $::env(TOP_BALANCE_PASSES) } { incr pass } {
  set clk_groups {}
  foreach group [dict keys $means] {
    if { $group == "aclk" || ![dict exists $::chain_groups $group] } {
      continue
    }
    if { !$::env(TOP_LANE_BALANCE) && [string match clk_lane_tap_* $group] } {
      continue
    }
    lappend clk_groups $group
  }

  # Take the latest root or lane tap without its chain as the target. A
  # gated tree that ends later is left as it is, since a chain can only
  # delay, and timing repair takes its paths.
  set target 0
  foreach group $clk_groups {
    if { [regexp {^(root_|clk_lane_tap_)} $group] } {
      set base [expr { [dict get $means $group both] - [dict get $stages $group] * [dict get $stage_delays $group] }]
      set target [expr { max($target, $base) }]
    }
  }

  # Step each chain by the error over its own stage delay
  set next [dict create]
  set sum 0
  foreach group $clk_groups {
    set error [expr { $target - [dict get $means $group both] }]
    set count [expr { max(0, [dict get $stages $group] + round($error / [dict get $stage_delays $group])) }]
    dict set next $group $count
    set sum [expr { $sum + [dict get $means $group both] \
      + ($count - [dict get $stages $group]) * [dict get $stage_delays $group] }]
  }
  set clk_mean [expr { $sum / [llength $clk_groups] }]
  set error [expr { $clk_mean - [dict get $means aclk both] }]
  dict set next aclk [expr { max(0, [dict get $stages aclk] + round($error / [dict get $stage_delays aclk])) }]
  set changed 0
  dict for {group count} $next {
    if { $count != [dict get $stages $group] } {
      set changed 1
    }
  }
  if { !$changed } {
    break
  }
  dict for {group count} $next {
    if { $count != [dict get $stages $group] } {
      balance_chain $group $count
    }
  }
  set before $means
  set means [balance_measure]
  balance_report "pass $pass" $means
  puts "clock_balance: pass $pass stages [balance_stages $next]"

  # Learn each changed group's stage delay, within half and four times the
  # default
  dict for {group count} $next {
    set change [expr { $count - [dict get $stages $group] }]
    if { $change != 0 } {
      set rate [expr { ([dict get $means $group both] - [dict get $before $group both]) / $change }]
      dict set stage_delays $group [expr { min(4 * $default_delay, max(0.5 * $default_delay, $rate)) }]
    }
  }
  set stages $next
}
set line ""
foreach group [dict keys $stages] {
  if { [regexp {^(root_|clk_lane_tap_|aclk$)} $group] } {
    append line [format " %s %.1f" $group [expr { [dict get $stage_delays $group] * 1e12 }]]
  }
}
puts "clock_balance: stages [balance_stages $stages], ps a stage$line"

# A register far from the buffer or gate that drives its clock pin gets a
# buffer halfway along the wire. The tree builder hung the collector's
# reset pin register, 100 um north of its unit in the north strip, on a
# leaf buffer in the east strip: 104 ps of slew at its clock pin at
# typical, against sign-off's 60 ps.
set far_master [[ord::get_db] findMaster $::env(TOP_FAR_CLOCK_BUFFER)]
set far_limit [ord::microns_to_dbu $::env(TOP_FAR_CLOCK_UM)]
set far 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match ICG* [$master getName]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin == "NULL" || [set net [$clock_pin getNet]] == "NULL" } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver == "" } {
    continue
  }
  lassign [trunk_point $clock_pin] pin_x pin_y
  lassign [trunk_point $driver] driver_x driver_y
  if { abs($pin_x - $driver_x) + abs($pin_y - $driver_y) <= $far_limit } {
    continue
  }
  $clock_pin disconnect
  set name far_clock_$far
  set output [trunk_buffer $name $far_master [expr { ($pin_x + $driver_x) / 2 }] \
    [expr { ($pin_y + $driver_y) / 2 }] $net]
  $clock_pin connect $output
  puts [format "clock_balance: %s is %.1f um from %s, %s between them" [$inst getName] \
    [ord::dbu_to_microns [expr { abs($pin_x - $driver_x) + abs($pin_y - $driver_y) }]] \
    [[$driver getInst] getName] $name]
  incr far
}
puts "clock_balance: $far far registers get a buffer halfway"
global_connect
