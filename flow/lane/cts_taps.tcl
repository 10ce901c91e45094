# SRAM clock taps and timing repair after the tree

proc sram_tap_arrival { pin_name corner } {
  set pin [sta::find_pin $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  return [dict get $times clk $corner]
}

proc sram_tap_tree { root } {
  set nets {}
  set queue [list $root]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $nets
}

proc sram_tap_pick { taps wanted x y dbu } {
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net tap_x tap_y fast slow
    set distance [expr { double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu }]
    set cost [expr { abs($wanted - $fast) * 1e12 + 0.2 * $distance }]
    if { $cost < $best_cost } {
      set best_cost $cost
      set best $tap
    }
  }
  return $best
}

if { $::env(LANE_SRAM_TAP) } {
  # Load the clock arrival helpers and time the built tree
  source /opt/signoff/sdc.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Find the mean register latency and the tap target at each corner
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  lassign [::clock_arrival::measure clk] clock_name register_pins means
  set early [expr { $::env(CTS_SRAM_EARLY_PS) * 1e-12 }]
  dict for {corner mean} $means {
    puts [format "cts_taps: mean register latency %.1f ps at %s" [expr { $mean * 1e12 }] $corner]
  }

  # List the buffer outputs of the ungated tree with their arrivals
  set taps {}
  foreach net [sram_tap_tree [$block findNet $::sram_clock_net]] {
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      lassign [$inst getLocation] x y
      lappend taps [list $net $x $y [sram_tap_arrival $pin_name fast] [sram_tap_arrival $pin_name slow]]
    }
  }
  puts "cts_taps: [llength $taps] buffer outputs on the ungated tree"

  # Give each SRAM a buffer beside its clock pin, fed from the tap whose
  # arrival leaves the pin early by the wanted lead at the fast corner, where
  # the SRAM's 50 ps input hold binds. The buffer keeps the long tap wire
  # off the 25 fF pin.
  set target [expr { [dict get $means fast] - $early }]
  set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
  set placed [dict create]
  set index 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != "fakeram_256x64" } {
      continue
    }
    set iterm [$inst findITerm clk]
    set box [$iterm getBBox]
    set macro [$inst getBBox]
    set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { $pin_x > ([$macro xMin] + [$macro xMax]) / 2 } {
      set x [expr { $pin_x + 3 * $dbu }]
    } else {
      set x [expr { $pin_x - 3 * $dbu - [$buffer_master getWidth] }]
    }
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_tap_$index]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    # Name the net apart from its buffer: a SPEF node NAME:N is read as pin N
    # of an instance NAME where one exists, and the net is left unannotated.
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set tap [sram_tap_pick $taps [expr { $target - 25e-12 }] $x $pin_y $dbu]
    [$buffer findITerm A] connect [lindex $tap 0]
    dict set placed $inst [list $buffer $tap $x $pin_y]
    incr index
  }
  global_connect

  # Move each buffer to another tap by the error measured through it
  for { set pass 1 } { $pass <= 4 } { incr pass } {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set moved 0
    dict for {inst entry} $placed {
      lassign $entry buffer tap x y
      set pin_name "[$inst getName]/clk"
      set error [expr { [sram_tap_arrival $pin_name fast] - $target }]
      puts [format "cts_taps: pass %d %s on %s, %.1f ps from the target" $pass $pin_name \
        [[lindex $tap 0] getName] [expr { $error * 1e12 }]]
      if { abs($error) <= 8e-12 || $pass == 4 } {
        continue
      }
      set retap [sram_tap_pick $taps [expr { [lindex $tap 3] - $error }] $x $y $dbu]
      if { [lindex $retap 0] != [lindex $tap 0] } {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [lindex $retap 0]
        dict set placed $inst [list $buffer $retap $x $y]
        incr moved
      }
    }
    if { $moved == 0 } {
      break
    }
  }

  # Report the SRAM latencies against the registers
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach inst [dict keys $placed] {
    set pin_name "[$inst getName]/clk"
    puts [format "cts_taps: %s latency %.1f ps fast, %.1f ps slow" $pin_name \
      [expr { [sram_tap_arrival $pin_name fast] * 1e12 }] [expr { [sram_tap_arrival $pin_name slow] * 1e12 }]]
  }
}

# Hang gates and port registers on earlier taps
# The tree builder takes a clock gate's input for a register pin, so the
# registers behind a gate with a tree of its own are clocked later by the
# gate and that tree, 30 to 57 ps at FF. Each such gate moves to the tap of
# the ungated tree that brings the mean of its registers to the register
# mean. The registers behind the input pins sit at the lane's edges, the
# tree's latest leaves, and take the port's data after a minimum input delay
# counted from that mean: their leaf buffers move to taps that clock them
# LANE_PORT_EARLY_PS before it, which costs no setup, since an input path is
# a wire and a buffer or two. A move goes only up the group's own branch:
# a tap elsewhere in the tree gave the gates of one engine separate paths
# from the root, and the timer's 5% derates then charged their paths to
# each other in full.
proc tap_registers { net } {
  set pins {}
  set queue [list $net]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend queue [$out getNet]
          }
        }
      } elseif { [[$iterm getMTerm] getName] == "CLK" && [string match SDF* [[$inst getMaster] getName]] } {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  return $pins
}

proc tap_mean { pins corner } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [sram_tap_arrival $pin $corner] }]
  }
  return [expr { $sum / [llength $pins] }]
}

proc tap_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# List the nets above a clock net, up to the root's first buffer
proc tap_branch { net } {
  set nets {}
  while { 1 } {
    set driver [tap_driver $net]
    if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
      return $nets
    }
    set net [[$driver findITerm A] getNet]
    if { [tap_driver $net] == "" } {
      return $nets
    }
    lappend nets $net
  }
}

# Find the flops whose D pin an input port drives through buffers
proc port_registers { block } {
  set flops {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] != "INPUT" || [regexp {^(clk|scan_|test_mode)} [$bterm getName]] } {
      continue
    }
    set queue [list [$bterm getNet]]
    while { [llength $queue] } {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if { $net == "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![$iterm isInputSignal] } {
          continue
        }
        set master [[$inst getMaster] getName]
        if { [regexp {^(BUF|HB)} $master] } {
          lappend queue [[$inst findITerm Y] getNet]
        } elseif { [string match SDF* $master] && [[$iterm getMTerm] getName] == "D" } {
          lappend flops $inst
        }
      }
    }
  }
  return [lsort -unique $flops]
}

if { $::env(LANE_GATE_TAP) || $::env(LANE_PORT_EARLY_PS) != "" } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] clock_name register_pins means
  set mean [dict get $means fast]
  puts [format "early_taps: register mean %.1f ps at fast" [expr { $mean * 1e12 }]]

  # Each group: the input pin that moves, the registers that it clocks, and their target
  set groups {}
  if { $::env(LANE_GATE_TAP) } {
    foreach inst [$block getInsts] {
      if { [string match ICG* [[$inst getMaster] getName]] } {
        set pins [tap_registers [[$inst findITerm GCLK] getNet]]
        if { [llength $pins] && [tap_mean $pins fast] > $mean + 5e-12 } {
          lappend groups [list [$inst findITerm CLK] $pins $mean]
        }
      }
    }
  }
  if { $::env(LANE_PORT_EARLY_PS) != "" } {
    set port_target [expr { $mean - $::env(LANE_PORT_EARLY_PS) * 1e-12 }]
    set leaves [dict create]
    foreach flop [port_registers $block] {
      set net [[$flop findITerm CLK] getNet]
      dict lappend leaves $net "[$flop getName]/CLK"
    }
    dict for {net pins} $leaves {
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
        continue
      }
      if { [tap_mean $pins fast] > $port_target + 3e-12 } {
        lappend groups [list [$driver findITerm A] $pins $port_target]
      }
    }
    puts "early_taps: [dict size $leaves] leaf nets clock the input registers"
  }

  # Move each group up its own branch, so that it keeps the clock path that
  # it shares with its neighbours and the timer's credit for it
  for { set pass 1 } { $pass <= 3 } { incr pass } {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set moved 0
    foreach group $groups {
      lassign $group input pins target
      set error [expr { [tap_mean $pins fast] - $target }]
      if { $error <= 3e-12 } {
        continue
      }
      set inst [$input getInst]
      set now [sram_tap_arrival "[$inst getName]/[[$input getMTerm] getName]" fast]
      set best ""
      set best_error $error
      foreach net [tap_branch [$input getNet]] {
        set driver [tap_driver $net]
        set arrival [sram_tap_arrival "[$driver getName]/Y" fast]
        set left [expr { $error - ($now - $arrival) }]
        if { abs($left) < abs($best_error) } {
          set best $net
          set best_error $left
        }
      }
      if { $best != "" } {
        $input disconnect
        $input connect $best
        incr moved
      }
    }
    puts "early_taps: pass $pass moved $moved of [llength $groups] groups"
    if { $moved == 0 } {
      break
    }
  }

  # Report each group against its target
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach group $groups {
    lassign $group input pins target
    puts [format "early_taps: %s on %s, %d registers at %.1f ps fast, target %.1f ps" [[$input getInst] getName] \
      [[$input getNet] getName] [llength $pins] [expr { [tap_mean $pins fast] * 1e12 }] [expr { $target * 1e12 }]]
  }
}

# Restitch the scan chains along the built tree
if { [info exists ::env(SCAN_ORDER_TCL)] && $::env(SCAN_ORDER_TCL) != "" } {
  source $::env(SCAN_ORDER_TCL)
}

# Re-read the port budgets and repair
source [file join [file dirname [info script]] post_cts.tcl]

# Report the tree and the repair
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
foreach corner {slow fast} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] 0]
    puts "cts_taps: worst $delay slack at $corner [sta::format_time [$path slack] 1] ps"
  }
}
report_checks -path_delay max -scenes slow -fields {fanout slew} -digits 1
report_checks -path_delay min -scenes fast -fields {fanout slew} -digits 1
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {(^|/)hold[0-9]+$} [$inst getName]] } {
    incr hold_buffers
  }
}
puts "cts_taps: $hold_buffers hold buffers"
