# Timing at the slow and fast corners

define_corners slow fast
foreach lib $::env(TIMING_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TIMING_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(TIMING_ODB)
if { [info exists ::env(TIMING_PROPAGATED)] } {
  set ::clock_tree_built 1
}
foreach sdc $::env(TIMING_SDC) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(TIMING_PROPAGATED)] } {
  set_wire_rc -clock -layer M5
}

# Estimate wires from the placement
estimate_parasitics -placement

proc worst { delay scene } {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1]
  if { ![llength $paths] } {
    return "none"
  }
  # Take the worst over every path group, not the first group's
  set slack [[lindex $paths 0] slack]
  foreach path $paths {
    set slack [expr { min($slack, [$path slack]) }]
  }
  return [sta::format_time $slack 1]
}

puts "timing: worst setup slack slow [worst max slow] ps, fast [worst max fast] ps"
puts "timing: worst hold slack slow [worst min slow] ps, fast [worst min fast] ps"
report_wns -digits 1
report_tns -digits 1
report_tns -min -digits 1

# Count the failing setup endpoints
set failing [llength [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0]]
puts "timing: $failing setup endpoints fail at the slow corner"

puts "timing: worst setup endpoints at the slow corner"
report_checks -path_delay max -scenes slow -group_path_count 12 -endpoint_path_count 1 \
  -format end -digits 1
puts "timing: worst setup paths at the slow corner"
report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1
puts "timing: worst register-to-register paths at the slow corner"
report_checks -path_delay max -scenes slow -from [all_registers] -to [all_registers] \
  -group_path_count 8 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -scenes slow -from [all_registers] -to [all_registers] \
  -group_path_count 2 -endpoint_path_count 1 -digits 1
puts "timing: worst hold endpoints at the fast corner"
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1
