# rdo_lane cell picture

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scale $::env(PICTURE_SCALE)
set die [$block getDieArea]
set width [expr { int([$die dx] * $scale / $dbu) + 1 }]
set height [expr { int([$die dy] * $scale / $dbu) + 1 }]

# Colours by kind of cell, painted in this order
set colours {
  macro {200 230 140} logic {110 110 110} tap {60 60 60} flop {60 120 255}
  buffer {255 150 40} hold {255 40 200} clock {255 40 40} gate {255 255 0}
}
set background [binary format c3 {20 20 20}]
set pixels [lrepeat [expr { $width * $height }] $background]

# Sort the cells into kinds
set boxes [dict create]
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set master [$inst getMaster]
  set name [$master getName]
  set inst_name [$inst getName]
  if { [$master isBlock] } {
    set kind macro
  } elseif { [$master isFiller] } {
    continue
  } elseif { [string match TAPCELL* $name] } {
    set kind tap
  } elseif { [regexp {^(SDF|DFF)} $name] } {
    set kind flop
  } elseif { [string match ICG* $name] } {
    set kind gate
  } elseif { [regexp {(^|/)clk} $inst_name] } {
    set kind clock
  } elseif { [regexp {(^|/)hold[0-9]} $inst_name] } {
    set kind hold
  } elseif { [regexp {^(BUF|INV|HB)} $name] && [regexp {^(place|rebuffer|split|input|output|wire)} $inst_name] } {
    set kind buffer
  } else {
    set kind logic
  }
  dict lappend boxes $kind [$inst getBBox]
}

# Paint every kind, the larger markers last
foreach {kind colour} $colours {
  if { ![dict exists $boxes $kind] } {
    continue
  }
  set pixel [binary format c3 $colour]
  set grow [expr { $kind in {clock hold gate} }]
  foreach box [dict get $boxes $kind] {
    set left [expr { max(0, int([$box xMin] * $scale / $dbu) - $grow) }]
    set right [expr { min($width - 1, int([$box xMax] * $scale / $dbu) + $grow) }]
    set bottom [expr { max(0, int([$box yMin] * $scale / $dbu) - $grow) }]
    set top [expr { min($height - 1, int([$box yMax] * $scale / $dbu) + $grow) }]
    for { set y $bottom } { $y <= $top } { incr y } {
      set row [expr { ($height - 1 - $y) * $width }]
      for { set x $left } { $x <= $right } { incr x } {
        lset pixels [expr { $row + $x }] $pixel
      }
    }
  }
  puts "picture: [llength [dict get $boxes $kind]] $kind cells"
}

# Write a binary PPM
set handle [open $::env(PICTURE_PPM) wb]
puts -nonewline $handle "P6\n$width $height\n255\n"
puts -nonewline $handle [join $pixels ""]
close $handle
puts "picture: wrote $::env(PICTURE_PPM)"
