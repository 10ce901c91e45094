# rdo_lane final timing

# Read the extracted parasitics into each corner
# The stock report reads the SPEF once, which leaves the fast corner on
# estimated wires for part of the nets.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Report timing and the tree at both corners
set report $::env(REPORTS_DIR)/6_lane_timing.rpt
set handle [open $report w]
foreach corner {slow fast} {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1]
    set slack [sta::format_time [[lindex $paths 0] slack] 1]
    puts $handle "worst $delay slack at $corner $slack ps"
    puts "final: worst $delay slack at $corner $slack ps"
  }
}
close $handle
report_tns -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_checks -path_delay max -scenes slow -fields {fanout slew} -digits 1 >> $report
report_checks -path_delay min -scenes fast -fields {fanout slew} -digits 1 >> $report
report_checks -path_delay min -scenes slow -digits 1 >> $report
report_checks -path_delay max -scenes fast -digits 1 >> $report
puts "final: wrote $report"
