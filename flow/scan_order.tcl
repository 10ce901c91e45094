# Scan chain order along the clock tree

namespace eval scan_order {
  variable block
  variable dbu
  variable arrival [dict create]
  variable children [dict create]
  variable sinks [dict create]
  variable latest [dict create]
}

proc scan_order::setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

proc scan_order::driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc scan_order::centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_order::port_location { name } {
  variable block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_order::distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Find the clock net that feeds a tree cell, or "" at a port or a register
proc scan_order::clock_input { inst } {
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    return [[$inst findITerm CLK] getNet]
  }
  if { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
    return [[$inst findITerm A] getNet]
  }
  return ""
}

# Hang a flop and every net above it on the tree, up to the clock port
proc scan_order::hang { flop } {
  variable children
  variable sinks
  set net [[$flop findITerm CLK] getNet]
  dict lappend sinks $net $flop
  while { 1 } {
    set iterm [driver $net]
    if { $iterm == "" } {
      return
    }
    set parent [clock_input [$iterm getInst]]
    if { $parent == "" || $parent == "NULL" } {
      utl::error FLW 940 "scan order: the clock of [$flop getName] passes [$iterm getInst] ([[[$iterm getInst] getMaster] getName])"
    }
    set known [dict exists $children $parent]
    if { !$known || [lsearch -exact [dict get $children $parent] $net] < 0 } {
      dict lappend children $parent $net
    }
    if { $known } {
      return
    }
    set net $parent
  }
}

# Take the latest fast-corner arrival of the chained flops below a net
proc scan_order::latest_below { net } {
  variable arrival
  variable children
  variable sinks
  variable latest
  if { [dict exists $latest $net] } {
    return [dict get $latest $net]
  }
  set time -1.0
  if { [dict exists $sinks $net] } {
    foreach flop [dict get $sinks $net] {
      set time [expr { max($time, [dict get $arrival $flop]) }]
    }
  }
  if { [dict exists $children $net] } {
    foreach child [dict get $children $net] {
      set time [expr { max($time, [latest_below $child]) }]
    }
  }
  dict set latest $net $time
  return $time
}

# Walk the flops of one leaf from the point nearest the last one
proc scan_order::leaf_walk { flops point } {
  set order {}
  set left [lmap flop $flops { list $flop [centre $flop] }]
  while { [llength $left] } {
    set best 0
    set best_distance [distance $point [lindex $left 0 1]]
    for { set index 1 } { $index < [llength $left] } { incr index } {
      set gap [distance $point [lindex $left $index 1]]
      if { $gap < $best_distance } {
        set best $index
        set best_distance $gap
      }
    }
    lappend order [lindex $left $best 0]
    set point [lindex $left $best 1]
    set left [lreplace $left $best $best]
  }
  return $order
}

# Count the levels of a subtree, 1 for a net that drives only flops
proc scan_order::depth { net } {
  variable children
  set levels 1
  if { [dict exists $children $net] } {
    foreach child [dict get $children $net] {
      set levels [expr { max($levels, [depth $child] + 1) }]
    }
  }
  return $levels
}

proc scan_order::flops_below { net } {
  variable children
  variable sinks
  set flops {}
  if { [dict exists $sinks $net] } {
    set flops [dict get $sinks $net]
  }
  if { [dict exists $children $net] } {
    foreach child [dict get $children $net] {
      lappend flops {*}[flops_below $child]
    }
  }
  return $flops
}

# Order a subtree: its branches and its own flops, latest first, so that
# each hop of the chain goes to a flop clocked no later than the last one
# wherever the tree allows. The flops of a small subtree (a leaf buffer and
# the word gates below it) are clocked within a few ps of each other, and
# are walked by distance alone.
proc scan_order::walk { net point pool } {
  variable arrival
  variable sinks
  variable children
  if { [depth $net] <= $pool } {
    return [leaf_walk [flops_below $net] $point]
  }
  set items {}
  if { [dict exists $sinks $net] } {
    set time -1.0
    foreach flop [dict get $sinks $net] {
      set time [expr { max($time, [dict get $arrival $flop]) }]
    }
    lappend items [list $time flops $net]
  }
  if { [dict exists $children $net] } {
    foreach child [dict get $children $net] {
      lappend items [list [latest_below $child] net $child]
    }
  }
  set order {}
  foreach item [lsort -real -decreasing -index 0 $items] {
    lassign $item time kind node
    if { $kind == "flops" } {
      set part [leaf_walk [dict get $sinks $node] $point]
    } else {
      set part [walk $node $point $pool]
    }
    if { [llength $part] } {
      set point [centre [lindex $part end]]
      lappend order {*}$part
    }
  }
  return $order
}

# Remove a buffer chain that drives nothing any more
proc scan_order::prune { name } {
  variable block
  set net [$block findNet $name]
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
      expr { [$iterm isOutputSignal] ? "" : $iterm } }] {}]
    if { [llength $loads] } {
      return
    }
    set iterm [driver $net]
    if { $iterm == "" } {
      odb::dbNet_destroy $net
      return
    }
    set inst [$iterm getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match scan_in_buffer_* [$inst getName]] } {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Start a chain where its ends lie nearest its pins
# The walk is cut open at the pair of neighbours nearest the input and
# output pins, so that neither pin has a long wire to its flop: an output
# pin is timed in functional mode too. Only the hop from the walk's end back
# to its start is out of the tree's order.
proc scan_order::cut_open { order in_point out_point } {
  set centres [lmap flop $order { centre $flop }]
  set count [llength $order]
  set best 0
  set best_cost ""
  for { set index 0 } { $index < $count } { incr index } {
    set cost [expr { [distance $in_point [lindex $centres $index]]
      + [distance [lindex $centres [expr { ($index + $count - 1) % $count }]] $out_point] }]
    if { $best_cost == "" || $cost < $best_cost } {
      set best $index
      set best_cost $cost
    }
  }
  return [concat [lrange $order $best end] [lrange $order 0 [expr { $best - 1 }]]]
}

proc scan_order::output_net { flop } {
  variable block
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Load the clock arrivals at the fast corner
if { ![namespace exists ::clock_arrival] } {
  source /opt/signoff/sdc.tcl
}
set scan_order::block [ord::get_db_block]
set scan_order::dbu [$scan_order::block getDefUnits]
set scan_corner [scan_order::setting SCAN_ORDER_CORNER fast]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set scan_clock_pins [::clock_arrival::latencies [::clock_arrival::macros]]

# Read the stitched chains from their input buffers
set in_format [scan_order::setting SCAN_IN_FORMAT {scan_in[%d]}]
set out_format [scan_order::setting SCAN_OUT_FORMAT {scan_out[%d]}]
set order_start [clock milliseconds]
set scan_chains [dict create]
foreach domain [scan_order::setting SCAN_DOMAINS clk:0] {
  lassign [split $domain :] clock numbers
  if { ![dict exists $scan_clock_pins $clock] } {
    utl::error FLW 941 "scan order: no register arrival on $clock"
  }
  set flops {}
  dict for {pin corners} [dict get $scan_clock_pins $clock] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { ![string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    if { ![dict exists $corners $scan_corner] } {
      utl::error FLW 942 "scan order: [$inst getName] has no arrival at $scan_corner"
    }
    dict set scan_order::arrival $inst [dict get $corners $scan_corner]
    lappend flops $inst
  }
  set numbers [split $numbers ,]
  dict set scan_chains $clock [list $numbers $flops]
}

# Unhook every chained flop, lockup latch and scan output buffer
set unhooked {}
set lockups 0
foreach inst [$scan_order::block getInsts] {
  set name [$inst getName]
  if { [string match scan_lockup_* $name] } {
    lappend unhooked [[[$inst findITerm D] getNet] getName]
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set out [$iterm getNet]
        foreach load [$out getITerms] {
          if { [$load isInputSignal] } {
            $load disconnect
          }
        }
        odb::dbNet_destroy $out
      }
    }
    odb::dbInst_destroy $inst
    incr lockups
  }
}
dict for {clock entry} $scan_chains {
  foreach flop [lindex $entry 1] {
    set si [$flop findITerm SI]
    if { [$si getNet] != "NULL" } {
      lappend unhooked [[$si getNet] getName]
      $si disconnect
    }
  }
  foreach number [lindex $entry 0] {
    set buffer [$scan_order::block findInst scan_out_buffer_$number]
    if { $buffer == "NULL" } {
      utl::error FLW 943 "scan order: no scan_out_buffer_$number"
    }
    set input [$buffer findITerm A]
    if { [$input getNet] != "NULL" } {
      lappend unhooked [[$input getNet] getName]
      $input disconnect
    }
  }
}
set nets_before [llength [$scan_order::block getNets]]
set insts_before [llength [$scan_order::block getInsts]]
foreach name [lsort -unique $unhooked] {
  scan_order::prune $name
}
puts "scan order: removed $lockups lockup latches and\
  [expr { $insts_before - [llength [$scan_order::block getInsts]] }] buffers left without loads"

# Order each domain along its tree and cut it into chains of equal length
set chain_file [scan_order::setting SCAN_CHAIN_FILE [file join $::env(RESULTS_DIR) scan_chains.txt]]
set handle [open $chain_file w]
puts $handle "# chain position instance; each flop inverts (SI from the previous flop's QN)"
dict for {clock entry} $scan_chains {
  lassign $entry numbers flops
  foreach flop $flops {
    scan_order::hang $flop
  }
  set root [[$scan_order::block findBTerm $clock] getNet]
  set start [scan_order::port_location [format $in_format [lindex $numbers 0]]]
  set order [scan_order::walk $root $start [scan_order::setting SCAN_ORDER_POOL_DEPTH 2]]
  if { [llength $order] != [llength $flops] } {
    utl::error FLW 944 "scan order: the walk of $clock reached [llength $order] of [llength $flops] flops"
  }

  set count [llength $numbers]

  # Give each segment the port pair nearest its ends
  set segments {}
  set first 0
  for { set index 0 } { $index < $count } { incr index } {
    set length [expr { [llength $order] / $count + ($index < [llength $order] % $count) }]
    lappend segments [lrange $order $first [expr { $first + $length - 1 }]]
    incr first $length
  }
  set free $numbers
  set pairs {}
  foreach segment $segments {
    set best ""
    set best_cost ""
    foreach number $free {
      set cost [expr { [scan_order::distance [scan_order::port_location [format $in_format $number]] \
          [scan_order::centre [lindex $segment 0]]]
        + [scan_order::distance [scan_order::port_location [format $out_format $number]] \
          [scan_order::centre [lindex $segment end]]] }]
      if { $best == "" || $cost < $best_cost } {
        set best $number
        set best_cost $cost
      }
    }
    set free [lsearch -all -inline -not -exact $free $best]
    lappend pairs [list $best $segment]
  }

  # Stitch each chain from its input buffer's net to its output buffer
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair number segment
    set segment [scan_order::cut_open $segment [scan_order::port_location [format $in_format $number]] \
      [scan_order::port_location [format $out_format $number]]]
    set source [$scan_order::block findNet scan_chain_${number}_in]
    if { $source == "NULL" } {
      utl::error FLW 945 "scan order: no net scan_chain_${number}_in"
    }
    set position 0
    set wire 0
    set point [scan_order::port_location [format $in_format $number]]
    foreach flop $segment {
      [$flop findITerm SI] connect $source
      puts $handle "$number $position [$flop getName]"
      set source [scan_order::output_net $flop]
      set wire [expr { $wire + [scan_order::distance $point [scan_order::centre $flop]] }]
      set point [scan_order::centre $flop]
      incr position
    }
    [[$scan_order::block findInst scan_out_buffer_$number] findITerm A] connect $source
    puts [format "scan order: chain %d (%s) %d flops, %.0f um from pin to pin" $number $clock \
      [llength $segment] [expr { double($wire) / $scan_order::dbu }]]
  }
}
close $handle
global_connect
puts "scan order: wrote $chain_file in [expr { ([clock milliseconds] - $order_start) / 1000 }] s"
