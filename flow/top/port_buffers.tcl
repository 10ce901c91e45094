# cuero_rdo port buffers

# Buffer the ports here rather than in the flow's global placement step, so
# that each buffer joins the unit region on its port's edge. The placer
# keeps a cell out of every region that it does not belong to, so a free
# buffer of an east port landed in the spine's east end, 65 um from both
# its port and its collector load, and took two of the spine's tracks.
buffer_ports

# Join each buffer to its edge's unit
set block [ord::get_db_block]
set edge_units { coef_* dispatch rate_* collect commit_* collect s_axi_* axi }
set joined [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set unit ""
  foreach { pattern name } $edge_units {
    if { [string match $pattern [$bterm getName]] } {
      set unit $name
      break
    }
  }
  if { $unit == "" } {
    continue
  }
  set group [$block findGroup $unit]
  if { $group == "NULL" } {
    utl::error FLW 960 "port_buffers: no region group $unit"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![regexp {^(input|output)[0-9]+$} [$inst getName]] } {
      continue
    }
    if { [$inst getGroup] == "NULL" } {
      $group addInst $inst
      dict incr joined $unit
    }
  }
}
dict for { unit count } $joined {
  puts "port_buffers: $count buffers join $unit"
}
