# cuero_rdo repair of the routed top

# Libraries, database and constraints
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(ECO_DONT_USE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Room at the lanes' inputs. The lanes' Liberty views give each input a
# scalar setup arc, written with an ideal edge at the pin, while the top's
# wires reach lane pins with up to 174 ps of slew (release_6 at SS). A slow
# edge slows the lane's first cells behind the pin, so flat timing of
# release_6 read the reset path into lane 3 at -2.8 ps where the views gave
# +52.4 ps. Setup checks at the lanes' clock pins take the uncertainty
# given here in place of the clock's, so that the setup swaps below leave
# paths into the lanes that much room. In release_6 only the two reset
# paths into lanes 3 and 7 had less than 80 ps; every other lane input had
# more.
if { [info exists ::env(ECO_LANE_SETUP_UNCERTAINTY)] && $::env(ECO_LANE_SETUP_UNCERTAINTY) != "" } {
  set lane_clocks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == rdo_lane" *] -filter "name == clk"]
  if { [llength $lane_clocks] != 8 } {
    utl::error FLW 978 "eco: found [llength $lane_clocks] lane clock pins, expected 8"
  }
  set_clock_uncertainty -setup $::env(ECO_LANE_SETUP_UNCERTAINTY) $lane_clocks
  puts "eco: setup at the [llength $lane_clocks] lane clock pins with $::env(ECO_LANE_SETUP_UNCERTAINTY) ps of uncertainty"
}

proc eco_report { label } {
  foreach corner {slow fast} {
    foreach delay {max min} {
      set slack 1.0
      foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
        set slack [expr { min($slack, [$path slack]) }]
      }
      puts "eco: $label worst $delay slack at $corner [sta::format_time $slack 1] ps"
    }
  }
  report_check_types -max_slew -max_capacitance -violators
}

# Swap cells for other Vt flavours on failing paths
# Every flavour of a cell has the same footprint and pins, so the routed
# wires stand as they are. repair_timing's own Vt swap is not used: its
# parasitics update removed the routed wires of every net on a swapped cell
# (22 nets in top_be_14), and without an incremental route open it crashed.
proc eco_flavour { master step } {
  set name [$master getName]
  if { $step == "faster" } {
    set pairs { _ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL }
  } else {
    set pairs { _ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R }
  }
  foreach { from to } $pairs {
    if { [string match "*$from" $name] } {
      return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
    }
  }
  return "NULL"
}

# Count the signal nets that have no wire
proc eco_unrouted { } {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] in { POWER GROUND } \
      || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    if { [$net getWire] == "NULL" } {
      incr count
    }
  }
  return $count
}

# Swap the cells of paths under a margin, in passes. Setup takes faster
# flavours on every cell of a path whose pin keeps room for hold; hold takes
# a slower flavour on the first cell of a path whose pin keeps room for
# setup. Where no other cell can slow, the launching register does, since
# top_be_15's worst hold miss ran from QN through an RVT inverter to D. A
# timing query or a swap ends the paths found, so each pass notes the
# paths' pins before it picks.
# The margin and the room are in ps, the timer's user unit, which is
# what find_timing_paths -slack_max and a pin's slack property take and
# give: given in seconds, they made the margin zero and every room check
# pass, so that top_be_16's hold endpoints at +4.2 ps went unrepaired.
proc eco_swap { delay corner margin room passes } {
  set step [expr { $delay == "max" ? "faster" : "slower" }]
  set other [expr { $delay == "max" ? "slack_min" : "slack_max" }]
  set swapped 0
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin]
    puts "eco: $delay pass $pass, [llength $ends] endpoints under the margin"
    if { [llength $ends] == 0 } {
      break
    }
    set path_pins {}
    foreach end $ends {
      set pins {}
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if { [get_property $pin direction] == "output" } {
          lappend pins $pin
        }
      }
      lappend path_pins $pins
    }
    set picks [dict create]
    foreach pins $path_pins {
      set launch ""
      foreach pin $pins {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [$inst getMaster]
        if { [$master isBlock] || [$inst isFixed] || [dict exists $picks [$inst getName]] } {
          continue
        }
        set swap [eco_flavour $master $step]
        if { $swap == "NULL" || [get_property $pin $other] < $room } {
          continue
        }
        if { [$master isSequential] } {
          if { $step == "slower" && $launch == "" } {
            set launch [list $inst $swap]
          }
          continue
        }
        dict set picks [$inst getName] [list $inst $swap]
        if { $step == "slower" } {
          set launch ""
          break
        }
      }
      if { $launch != "" } {
        dict set picks [[lindex $launch 0] getName] $launch
      }
    }
    dict for { name pick } $picks {
      lassign $pick inst swap
      $inst swapMaster $swap
      lappend ::eco_swaps [list $name [$swap getName]]
    }
    incr swapped [dict size $picks]
    if { [dict size $picks] == 0 } {
      break
    }
  }
  puts "eco: $swapped cells swapped to $step flavours"
}

# Give the drivers of pins near the slew limit a faster flavour, which
# sharpens the edge a little on the routed wires. On release_6's final top
# the driver of u_axi_regs/wire5785/A, swapped from RVT to SLVT, took that
# pin from 327.6 ps to 321.1 ps at SS: it serves a pin just over the limit,
# not a long wire. A driver is swapped only where its pin keeps the given
# room for hold. The limit is in ps.
proc eco_slew_swap { limit room } {
  set picks [dict create]
  foreach pin [get_pins -hierarchical *] {
    if { [get_property $pin direction] != "input" } {
      continue
    }
    set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    if { $slew <= $limit } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set master [$inst getMaster]
      if { [$master isBlock] || [dict exists $picks [$inst getName]] } {
        continue
      }
      set swap [eco_flavour $master faster]
      if { $swap != "NULL" && [eco_flavour $swap faster] != "NULL" } {
        set swap [eco_flavour $swap faster]
      }
      if { $swap == "NULL" || [get_property $driver slack_min] < $room } {
        continue
      }
      puts [format "eco: slew %.1f ps at %s, driver %s to %s" $slew [get_full_name $pin] [$inst getName] [$swap getName]]
      dict set picks [$inst getName] [list $inst $swap]
    }
  }
  dict for { name pick } $picks {
    lassign $pick inst swap
    $inst swapMaster $swap
    lappend ::eco_swaps [list $name [$swap getName]]
  }
  puts "eco: [dict size $picks] drivers of pins over [format %.0f $limit] ps swapped to faster flavours"
}

# Read the routed wires into each corner from one SPEF, as sign-off does:
# one extraction in a two-corner session read the lane's hold at FF 14 ps
# worse than sign-off. The SPEF comes from a session of its own
# (eco_extract.tcl), because extraction drops the router's patches from the
# database in memory: a top written after it broke corner spacing at 7,153
# places (top_be_14), and the router then has every patch to make again.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
if { $::env(ECO_MODE) == "report" } {
  eco_report "after"
  exit
}
eco_report "before"

# Repair setup, then hold, by Vt swaps alone, or by buffers and sizing with
# a new route of the nets that changed
if { $::env(ECO_MODE) == "swap" } {
  set ::eco_swaps {}
  set unrouted [eco_unrouted]
  eco_swap max slow 0 $::env(ECO_SETUP_HOLD_ROOM) $::env(ECO_SETUP_PASSES)
  eco_swap min fast $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_SETUP_ROOM) $::env(ECO_HOLD_PASSES)
  if { [info exists ::env(ECO_SLEW_SWAP_LIMIT)] && $::env(ECO_SLEW_SWAP_LIMIT) != "" } {
    eco_slew_swap $::env(ECO_SLEW_SWAP_LIMIT) $::env(ECO_SETUP_HOLD_ROOM)
  }
  if { [eco_unrouted] != $unrouted } {
    utl::error FLW 972 "eco: the swaps left [eco_unrouted] signal nets without wires, against $unrouted before"
  }
  eco_report "after the swaps, on the routed wires"
} else {
  # Note every cell's master and place before the repair
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Repair on the extracted wires
  remove_fillers
  set_routing_layers -signal M2-M7 -clock M2-M7
  set_global_routing_layer_adjustment M2 $::env(TOP_M2_ADJUSTMENT)
  set_global_routing_layer_adjustment M3 0.25
  set_global_routing_layer_adjustment M4-M7 $::env(TOP_UPPER_LAYER_ADJUSTMENT)
  global_route -start_incremental
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  repair_timing -setup -setup_margin 0 -max_passes $::env(ECO_SETUP_PASSES)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10

  # Legalize only the new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $before $name] \
      && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $::env(TOP_MAX_DISPLACEMENT)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # Unroute every net on a new, resized or moved cell
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] \
      && [dict get $before $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $changed cells new, resized or moved, [dict size $touched] nets to route again"

  # Route them again, then refill the rows
  global_route -end_incremental -allow_congestion
  set_thread_count $::env(ECO_THREADS)

  # Unroute the nets of pins that the router finds no access to, and route
  # again. On top_be_15 it stopped on an untouched flop's SE pin
  # (DRT-1231) halfway through its first iteration, and then on two lane
  # pins.
  set attempt 1
  while { [catch { detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1 \
    -droute_end_iter $::env(ECO_END_ITERATION) } message] } {
    set log [open $::env(ECO_LOG)]
    set pins [dict create]
    foreach { line pin_name } [regexp -all -inline {Pin (\S+) does not have access point} [read $log]] {
      dict set pins $pin_name 1
    }
    close $log
    if { ![string match *DRT-1231* $message] || [dict size $pins] == 0 || $attempt >= 4 } {
      error "eco: detailed route failed: $message"
    }
    foreach pin_name [dict keys $pins] {
      set separator [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr { $separator - 1 }]]]
      if { $inst == "NULL" } {
        error "eco: no instance for the pin $pin_name"
      }
      set iterm [$inst findITerm [string range $pin_name [expr { $separator + 1 }] end]]
      if { $iterm == "NULL" } {
        error "eco: no pin $pin_name"
      }
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: attempt $attempt found no access to $pin_name, its net is unrouted"
    }
    incr attempt
  }
  filler_placement $::env(ECO_FILL_CELLS)
  global_connect
  check_placement
}

# Write the repaired database
# The swaps are applied to the routed database in a session of its own
# (eco_apply.tcl). The new wires are extracted and reported there too.
if { $::env(ECO_MODE) == "swap" } {
  set file [open $::env(ECO_SWAPS) w]
  foreach swap $::eco_swaps {
    puts $file $swap
  }
  close $file
  puts "eco: [llength $::eco_swaps] swaps written to $::env(ECO_SWAPS)"
} else {
  write_db $::env(ECO_OUT)
}
