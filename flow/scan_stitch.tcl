# Scan chain stitching

namespace eval scan_stitch {
  variable block
  variable dbu
  variable clock_roots [dict create]
  variable ports [dict create]
}

proc scan_stitch::setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

proc scan_stitch::port_net { name } {
  variable block
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 920 "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_stitch::centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_stitch::port_location { name } {
  variable block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Trace a clock pin's net back through gates, buffers and inverters to a port
proc scan_stitch::clock_root { net } {
  variable clock_roots
  set start $net
  set seen {}
  while { 1 } {
    if { [dict exists $clock_roots $net] } {
      set root [dict get $clock_roots $net]
      break
    }
    set bterms [$net getBTerms]
    if { [llength $bterms] } {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      set root ""
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set input [$inst findITerm CLK]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set input [$inst findITerm A]
    } else {
      set root ""
      break
    }
    lappend seen $net
    set net [$input getNet]
    if { $net == "NULL" } {
      set root ""
      break
    }
  }
  foreach visited [concat $seen [list $start]] {
    dict set clock_roots $visited $root
  }
  return $root
}

# Trace a net back through buffers to the port that drives it
proc scan_stitch::driving_port { net } {
  variable ports
  if { $net == "NULL" } {
    return ""
  }
  if { ![dict exists $ports $net] } {
    set port ""
    set bterms [$net getBTerms]
    if { [llength $bterms] } {
      set port [[lindex $bterms 0] getName]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        set port [driving_port [[$inst findITerm A] getNet]]
      }
    }
    dict set ports $net $port
  }
  return [dict get $ports $net]
}

# Rank a flop by the clock gate in front of it: 0 behind a gate that gets a
# tree, 1 on the clock itself, 2 behind a gate that drives its flops without
# a tree (SCAN_EARLY_GATES). The tree reaches the flops later in that order.
proc scan_stitch::clock_class { flop early } {
  set driver ""
  foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "" || ![string match ICG* [[$driver getMaster] getName]] } {
    return 1
  }
  if { $early != "" && [regexp $early [$driver getName]] } {
    return 2
  }
  return 0
}

# Walk flops strip by strip, alternating direction, from the strip nearest
# a start point and from the side nearest a pin. Strips run across the axis
# along which the chains were cut, in an even number and with about 100
# flops at least, so that the walk ends on the pin's side.
proc scan_stitch::serpentine { flops axis strip start side } {
  set across [expr { 1 - $axis }]
  set points [lsort -integer -index $axis [lmap flop $flops { concat [centre $flop] [list $flop] }]]
  set low [lindex $points 0 $axis]
  set high [lindex $points end $axis]
  set count [expr { max(2, 2 * round(min(($high - $low) / $strip, [llength $points] / 100.0) / 2.0)) }]
  if { abs([lindex $start $axis] - $high) < abs([lindex $start $axis] - $low) } {
    set points [lreverse $points]
  }

  # Give every strip the same number of flops, so that sparse edges beside
  # the macros make wider strips rather than short ones
  set strips {}
  for { set index 0 } { $index < $count } { incr index } {
    set first [expr { $index * [llength $points] / $count }]
    set last [expr { ($index + 1) * [llength $points] / $count - 1 }]
    lappend strips [lsort -integer -index $across [lrange $points $first $last]]
  }

  set order {}
  set first [lindex $strips 0]
  set reverse [expr { abs([lindex $side $across] - [lindex $first end $across])
    < abs([lindex $side $across] - [lindex $first 0 $across]) }]
  foreach members $strips {
    if { $reverse } {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend order [lindex $member 2]
    }
    set reverse [expr { !$reverse }]
  }
  return $order
}

# Add a buffer beside a port, between the port's net and the chain
proc scan_stitch::port_buffer { name master input output } {
  variable block
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set port [lindex [concat [$input getBTerms] [$output getBTerms]] 0]
  lassign [port_location [$port getName]] x y
  set core [$block getCoreArea]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Take the RTL's constant off a chain output port, with the buffer that
# may stand between the tie cell and the port
proc scan_stitch::untie { net } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![$iterm isOutputSignal] } {
      utl::error FLW 921 "scan stitch: [$net getName] already drives [$inst getName]"
    }
    if { [string match BUF* $master] } {
      set tie_net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      foreach tie [$tie_net getITerms] {
        if { [string match TIE* [[[$tie getInst] getMaster] getName]] && [llength [$tie_net getITerms]] == 1 } {
          odb::dbInst_destroy [$tie getInst]
        }
      }
      if { [llength [$tie_net getITerms]] == 0 } {
        odb::dbNet_destroy $tie_net
      }
    } elseif { [string match TIE* $master] } {
      odb::dbInst_destroy $inst
    } else {
      utl::error FLW 922 "scan stitch: [$net getName] is driven by $master, not by a constant"
    }
  }
}

proc scan_stitch::output_net { flop } {
  variable block
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Check the test controls
set scan_stitch::block [ord::get_db_block]
set scan_stitch::dbu [$scan_stitch::block getDefUnits]
set scan_enable [scan_stitch::setting SCAN_ENABLE_PORT scan_en]
set scan_test [scan_stitch::setting SCAN_TEST_PORT test_mode]
set scan_flops [dict create]
set scan_gates 0
foreach inst [$scan_stitch::block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    if { [scan_stitch::driving_port [[$inst findITerm SE] getNet]] != $scan_test } {
      utl::error FLW 923 "scan stitch: clock gate [$inst getName] has its SE off $scan_test"
    }
    incr scan_gates
    continue
  }
  if { [regexp {^DFF} $master] } {
    utl::error FLW 924 "scan stitch: [$inst getName] ($master) is not a scan flop"
  }
  if { ![string match SDF* $master] } {
    continue
  }
  if { [scan_stitch::driving_port [[$inst findITerm SE] getNet]] != $scan_enable } {
    utl::error FLW 925 "scan stitch: [$inst getName] has its SE off $scan_enable"
  }
  if { [[$inst findITerm SI] getNet] != "NULL" } {
    utl::error FLW 926 "scan stitch: [$inst getName] already has its SI connected"
  }
  set root [scan_stitch::clock_root [[$inst findITerm CLK] getNet]]
  dict lappend scan_flops $root $inst
}
puts "scan stitch: $scan_gates clock gates on $scan_test"

# Sort each clock domain's flops onto its chains
# SCAN_DOMAINS pairs a clock port with its chain numbers, for example
# "clk:4 aclk:5".
set in_format [scan_stitch::setting SCAN_IN_FORMAT {scan_in[%d]}]
set out_format [scan_stitch::setting SCAN_OUT_FORMAT {scan_out[%d]}]
set axis [expr { [scan_stitch::setting SCAN_CUT_AXIS x] == "x" ? 0 : 1 }]
set strip [expr { round([scan_stitch::setting SCAN_STRIP_UM 2.16] * $scan_stitch::dbu) }]
set early [scan_stitch::setting SCAN_EARLY_GATES ""]
set buffer_master [[ord::get_db] findMaster [scan_stitch::setting SCAN_PORT_BUFFER BUFx2_ASAP7_75t_L]]
set lockup_name [scan_stitch::setting SCAN_LOCKUP_LATCH ""]
set lockup_master [expr { $lockup_name == "" ? "NULL" : [[ord::get_db] findMaster $lockup_name] }]
set chains [dict create]
foreach domain [scan_stitch::setting SCAN_DOMAINS clk:0] {
  lassign [split $domain :] clock numbers
  set numbers [split $numbers ,]
  if { ![dict exists $scan_flops $clock] } {
    utl::error FLW 927 "scan stitch: no scan flop is clocked from $clock"
  }
  set flops [dict get $scan_flops $clock]
  dict unset scan_flops $clock

  # Cut the domain along the axis into chains of equal length, one slice
  # each, given to the chains in the order of their input pins
  set slices [lsort -integer -index 1 [lmap flop $flops { list $flop [lindex [scan_stitch::centre $flop] $axis] }]]
  set pins [lsort -integer -index 1 [lmap number $numbers {
    list $number [lindex [scan_stitch::port_location [format $in_format $number]] $axis] }]]
  set count [llength $numbers]
  set start 0
  set index 0
  foreach entry $pins {
    set number [lindex $entry 0]
    set length [expr { [llength $flops] / $count + ($index < [llength $flops] % $count) }]
    set members [lmap slice [lrange $slices $start [expr { $start + $length - 1 }]] { lindex $slice 0 }]
    set in_port [format $in_format $number]

    # Walk the flops behind early gates, then, after a lockup latch, those
    # behind gates with trees, which the tree reaches last, and then those on
    # the clock itself. Each class is walked on its own, so the chain steps
    # to a later clock only once, through the latch, and both port registers
    # are clocked near the mean.
    set classes [dict create 0 {} 1 {} 2 {}]
    foreach flop $members {
      dict lappend classes [scan_stitch::clock_class $flop $early] $flop
    }
    set order {}
    set point [scan_stitch::port_location $in_port]
    foreach class {2 0 1} {
      if { $class == 0 } {
        set lockup [llength $order]
      }
      if { [llength [dict get $classes $class]] } {
        set walk [scan_stitch::serpentine [dict get $classes $class] $axis $strip $point \
          [scan_stitch::port_location $in_port]]
        set point [scan_stitch::centre [lindex $walk end]]
        lappend order {*}$walk
      }
    }
    if { [llength [dict get $classes 0]] == 0 } {
      set lockup -1
    }
    puts "scan stitch: chain $number walks [llength [dict get $classes 0]] flops behind gates with trees,\
      [llength [dict get $classes 1]] on $clock and [llength [dict get $classes 2]] behind early gates"
    dict set chains $number [list $clock $in_port [format $out_format $number] $order $lockup]
    incr start $length
    incr index
  }
}
if { [dict size $scan_flops] } {
  utl::error FLW 928 "scan stitch: flops on clocks [dict keys $scan_flops] have no chain"
}

# Stitch each chain in the order of its number
# SDFH has only QN, so every flop inverts: a flop's SI takes the previous
# flop's QN, and the value shifted out of a chain of N flops is the input
# inverted N times. The shift simulation must allow for it.
set chain_file [scan_stitch::setting SCAN_CHAIN_FILE [file join $::env(RESULTS_DIR) scan_chains.txt]]
set handle [open $chain_file w]
puts $handle "# chain position instance; each flop inverts (SI from the previous flop's QN)"
foreach number [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $number] clock in_port out_port order lockup

  # Drive the first SI from the input port through a buffer
  set source [odb::dbNet_create $scan_stitch::block "scan_chain_${number}_in"]
  scan_stitch::port_buffer scan_in_buffer_$number $buffer_master [scan_stitch::port_net $in_port] $source

  # Link every flop to the previous one
  # The lockup latch ahead of the first flop behind a gate with a tree is
  # clocked from the clock itself and open while it is low, so it holds the
  # shifted bit until the falling edge. It adds no shift cycle.
  set position 0
  foreach flop $order {
    if { $position == $lockup && $lockup_master != "NULL" } {
      set latch [odb::dbInst_create $scan_stitch::block $lockup_master scan_lockup_$number]
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect [[$scan_stitch::block findBTerm $clock] getNet]
      set source [odb::dbNet_create $scan_stitch::block "scan_chain_${number}_lockup"]
      [$latch findITerm Q] connect $source
      set previous [expr { $position ? [lindex $order [expr { $position - 1 }]] : $flop }]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      puts $handle "# chain $number: lockup latch scan_lockup_$number ahead of position $position"
    }
    [$flop findITerm SI] connect $source
    puts $handle "$number $position [$flop getName]"
    set source [scan_stitch::output_net $flop]
    incr position
  }

  # Drive the output port from the last flop through a buffer
  set out_net [scan_stitch::port_net $out_port]
  scan_stitch::untie $out_net
  scan_stitch::port_buffer scan_out_buffer_$number $buffer_master $source $out_net
  puts "scan stitch: chain $number ($clock) from $in_port to $out_port, [llength $order] flops"
}
close $handle
puts "scan stitch: wrote $chain_file"

# Connect the new buffers to the supplies
global_connect
