# cuero_rdo trunk, balance and repair after the tree

# Balance the trees against the lanes
source [file join [file dirname [info script]] clock_balance.tcl]
detailed_placement
global_connect

# Restitch the scan chains along the built tree
if { [info exists ::env(SCAN_ORDER_TCL)] && $::env(SCAN_ORDER_TCL) != "" } {
  source $::env(SCAN_ORDER_TCL)
}

# Re-read the port budgets and repair
# The budgets follow the built tree, so the SDC is read again once it
# exists. The flow's SDC leaves the test controls free, so that their nets
# are buffered and the scan paths get hold repair; a database placed with
# the functional SDC has them held, which is lifted here.
set ::clock_tree_built 1
unset_case_analysis [get_ports {scan_en test_mode}]
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
repair_design
# Hold repair needs a buffer or two on about 4,500 scan and short register
# paths, more than the resizer's default of 20% of the instances allows.
repair_timing_helper -max_buffer_percent 50
detailed_placement
global_connect

# Report the tree and the repair
estimate_parasitics -placement
balance_report "after repair" [balance_measure]
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
foreach corner {slow fast} {
  foreach delay {max min} {
    set slack 1.0
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
      set slack [expr { min($slack, [$path slack]) }]
    }
    puts "post_cts: worst $delay slack at $corner [sta::format_time $slack 1] ps"
  }
}
report_tns -digits 1
report_checks -path_delay max -scenes slow -fields {fanout slew} -digits 1
report_checks -path_delay min -scenes fast -fields {fanout slew} -digits 1
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {(^|/)hold[0-9]+$} [$inst getName]] } {
    incr hold_buffers
  }
}
puts "post_cts: $hold_buffers hold buffers"
