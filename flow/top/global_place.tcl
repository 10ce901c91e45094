# cuero_rdo after global placement

source [file join [file dirname [info script]] blockages.tcl]

# Stitch the top's chains by location
source $::env(TOP_SCAN_STITCH)
