# cuero_rdo after global placement

source [file join [file dirname [info script]] blockages.tcl]

# Release the port buffers held through global placement
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^(input|output)[0-9]+(_launch)?$} [$inst getName]] } {
    $inst setDoNotTouch 0
  }
}

# Stitch the top's chains by location
source $::env(TOP_SCAN_STITCH)
