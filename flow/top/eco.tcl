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

# Slow down hold-failing paths by Vt
# A hold buffer needs a new route, so the routed top instead takes slower
# flavours of the cells on a path that fails hold, where setup has room.
proc eco_slower_master { master } {
  set name [$master getName]
  foreach { faster slower } { _ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R } {
    if { [string match "*$faster" $name] } {
      set other [[ord::get_db] findMaster [string range $name 0 end-[string length $faster]]$slower]
      if { $other != "NULL" } {
        return $other
      }
    }
  }
  return "NULL"
}


# Extract the routed wires, and read them into each corner from a SPEF,
# as sign-off does: one extraction in a two-corner session read the lane's
# hold at FF 14 ps worse than sign-off
proc eco_extract { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(ECO_OUT)]_$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
eco_extract before
eco_report "before"

# Swap cells for faster Vt flavours on the failing paths
# Every flavour of a cell has the same footprint and pins, so the routed
# wires stand as they are and no route is needed. The routed mode below,
# which buffers and routes again, stopped on connectivity errors in
# top_be_11's ECO trial.
if { $::env(ECO_MODE) == "swap" } {
  # The router's callback on a swapped cell crashes unless an incremental
  # route is open (addDirtyNet, signal 11). It is never closed, since no
  # wire changes.
  set_routing_layers -signal M2-M7 -clock M2-M7
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -max_passes $::env(ECO_SETUP_PASSES) -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal \
    -skip_last_gasp

  # Take slower flavours on the paths that fail hold
  set swapped 0
  for { set pass 1 } { $pass <= $::env(ECO_HOLD_PASSES) } { incr pass } {
    set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 500 -endpoint_path_count 1 \
      -slack_max [sta::time_ui_sta $::env(ECO_HOLD_MARGIN)]]
    puts "eco: hold pass $pass, [llength $ends] endpoints under the margin"
    if { [llength $ends] == 0 } {
      break
    }
    # Note each path's output pins first: a timing query or a swap ends the
    # paths found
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

    # Pick the first cell on each path that has a slower flavour and room
    set picks [dict create]
    foreach pins $path_pins {
      foreach pin $pins {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [$inst getMaster]
        if { [$master isSequential] || [$master isBlock] || [$inst isFixed] } {
          continue
        }
        set slower [eco_slower_master $master]
        if { $slower == "NULL" } {
          continue
        }
        if { [get_property $pin slack_max] < [sta::time_ui_sta $::env(ECO_HOLD_SETUP_ROOM)] } {
          continue
        }
        dict set picks [$inst getName] [list $inst $slower]
        break
      }
    }
    set changed [dict size $picks]
    dict for { name pick } $picks {
      lassign $pick inst slower
      $inst swapMaster $slower
    }
    incr swapped $changed
    if { $changed == 0 } {
      break
    }
  }
  puts "eco: $swapped cells swapped to slower flavours for hold"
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
  detailed_placement -max_displacement $::env(TOP_MAX_DISPLACEMENT)
  global_connect

  # Unroute every net on a new, resized or moved cell
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] \
      && [dict get $before $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
      continue
    }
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
  puts "eco: [dict size $touched] nets to route again"

  # Route them again, then refill the rows
  global_route -end_incremental -allow_congestion
  set_thread_count $::env(ECO_THREADS)
  # The router works again on every violation that it finds, the flow's own
  # route's included, at about 7 minutes an iteration on the top, so its
  # iterations are capped
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1 -droute_end_iter $::env(ECO_END_ITERATION)
  filler_placement $::env(ECO_FILL_CELLS)
  global_connect
  check_placement

}

# Report on the new wires
eco_extract after
eco_report "after"
write_db $::env(ECO_OUT)
