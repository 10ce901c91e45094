# SLVT share at each level

set limit_pct 28.0

proc finish { verdict } {
  puts "CHECK vt_mix $verdict"
  exit [expr { $verdict == "PASS" ? 0 : 1 }]
}

if { ![info exists ::env(VT_LEVELS)] || [llength $::env(VT_LEVELS)] % 2 != 0 } {
  finish "FAIL: VT_LEVELS must list a level name and a database for each level"
}

# Count the standard cells of a database, leaving out macros, taps, end caps
# and fill as the flow's cell report does
proc count_database { path } {
  set db [odb::dbDatabase_create]
  if { [catch { odb::read_db $db $path } message] } {
    finish "FAIL: cannot read $path ($message)"
  }
  set masters {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isFiller] } {
      continue
    }
    if { [$master getType] in { CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST } } {
      continue
    }
    lappend masters [$master getName]
  }
  odb::dbDatabase_destroy $db
  return $masters
}

# Count the kit's cells of a netlist by name, with the same exclusions
proc count_netlist { path } {
  set handle [open $path]
  set masters {}
  while { [gets $handle line] >= 0 } {
    if { [regexp {^\s*(\w+_ASAP7_75t_(?:SL|L|R))\s+\S} $line -> name]
         && ![regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
      lappend masters $name
    }
  }
  close $handle
  return $masters
}

set misses {}
foreach { level path } $::env(VT_LEVELS) {
  if { ![file readable $path] } {
    finish "FAIL: missing input $path of $level"
  }
  puts "vt_mix: reading $level from $path"
  if { [string match *.v $path] } {
    set masters [count_netlist $path]
  } else {
    set masters [count_database $path]
  }
  set cells [llength $masters]
  if { $cells == 0 } {
    finish "FAIL: $level has no standard cell in $path"
  }

  set flavors [dict create R 0 L 0 SL 0 other 0]
  foreach name $masters {
    if { [regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor] } {
      dict incr flavors $flavor
    } else {
      dict incr flavors other
    }
  }
  set slvt [dict get $flavors SL]
  set share [expr { 100.0 * $slvt / $cells }]
  puts [format "vt_mix: %s cells %d, SLVT %d (%.1f%%), LVT %d, RVT %d, other %d" $level $cells $slvt $share \
    [dict get $flavors L] [dict get $flavors R] [dict get $flavors other]]
  if { $share > $limit_pct } {
    lappend misses [format "%s %.1f%%" $level $share]
  }
}

if { [llength $misses] > 0 } {
  finish "FAIL: SLVT share over $limit_pct% at [join $misses {, }]"
}
finish PASS
