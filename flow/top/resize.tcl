# cuero_rdo after repair of the placement

source [file join [file dirname [info script]] .. connect_supplies.tcl]

# Keep repair buffers in their units
# Repair puts a buffer among the cells of the net that it splits. Such a
# buffer belongs to no group, so the legalizer would move it out of the
# unit's region, most often into the spine. A buffer that lands inside a
# region joins that region's group instead.
set block [ord::get_db_block]
set joined [dict create]
foreach inst [$block getInsts] {
  if { [$inst getGroup] != "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed] \
    || [regexp {^(TAP|PHY)_} [$inst getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    set inside 0
    foreach box [$region getBoundaries] {
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        set inside 1
      }
    }
    if { $inside } {
      set group [lindex [$region getGroups] 0]
      $group addInst $inst
      dict incr joined [$group getName]
      break
    }
  }
}
dict for { unit count } $joined {
  puts "resize: $count repair buffers join $unit"
}
