# cuero_rdo before global placement

# Drop the reset tree's synthesis buffers
# The core reset register feeds units at both ends of the die through one
# inverter and one buffer that synthesis added. The placer put that buffer
# among its eastern loads, and repair then strung eight wire buffers from it
# back to the broadcast registers at the west end (-116 ps). Without it,
# repair builds the tree from the placement.
set block [ord::get_db_block]
set reset_buffers {}
set reset_register [$block findInst {rst_q$_DFF_P_}]
if { $reset_register == "NULL" } {
  utl::error FLW 961 "pre_global_place: no core reset register rst_q"
}
set register_net [[$reset_register findITerm QN] getNet]
set nets [list $register_net]
foreach iterm [$register_net getITerms] {
  if { [$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]] } {
    lappend nets [[[$iterm getInst] findITerm Y] getNet]
  }
}
while { [llength $nets] } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      lappend reset_buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
if { [llength $reset_buffers] } {
  remove_buffers {*}[lmap inst $reset_buffers { $inst getName }]
}
puts "pre_global_place: [llength $reset_buffers] buffers dropped from the reset tree"


# Buffer the ports here rather than in the flow's global placement step, so
# that each buffer joins the unit region on its port's edge. The placer
# keeps a cell out of every region that it does not belong to, so a free
# buffer of an east port landed in the spine's east end, 65 um from both
# its port and its collector load, and took two of the spine's tracks.
buffer_ports

# Join each buffer to its edge's unit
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
    utl::error FLW 960 "pre_global_place: no region group $unit"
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
  puts "pre_global_place: $count port buffers join $unit"
}
