# cuero_rdo final timing

# Read the extracted parasitics into each corner
# The stock report reads the SPEF once, which leaves the fast corner on
# estimated wires for part of the nets.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Report timing, the tree and the lane clock pins at both corners
set report $::env(REPORTS_DIR)/6_top_timing.rpt
set handle [open $report w]
foreach corner {slow fast} {
  foreach delay {max min} {
    # Take the worst over every clock's path group
    set slack 1.0
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
      set slack [expr { min($slack, [$path slack]) }]
    }
    set slack [sta::format_time $slack 1]
    puts $handle "worst $delay slack at $corner $slack ps"
    puts "final: worst $delay slack at $corner $slack ps"
  }
}
source /opt/signoff/sdc.tcl
foreach clock {clk aclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {corner mean} $means {
    puts $handle [format "mean %s register latency at %s %.1f ps" $clock $corner [expr { $mean * 1e12 }]]
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] != "rdo_lane" } {
    continue
  }
  set vertex [lindex [[sta::find_pin "[$inst getName]/clk"] vertices] 0]
  dict for {corner time} [dict get [::clock_arrival::at_vertex $vertex rise 1] clk] {
    puts $handle [format "lane clock pin %s/clk at %s %.1f ps" [$inst getName] $corner [expr { $time * 1e12 }]]
  }
}
close $handle
report_tns -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay max -scenes slow -fields {fanout slew} -digits 1 >> $report
report_checks -path_delay min -scenes fast -fields {fanout slew} -digits 1 >> $report
report_checks -path_delay min -scenes slow -digits 1 >> $report
report_checks -path_delay max -scenes fast -digits 1 >> $report
puts "final: wrote $report"
