# rdo_lane abstract and timing views

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The top sees the lane's ports through its own drivers, so the view is
# written with ideal input drive (a driving cell would be counted twice).
set_drive 0 [all_inputs]
estimate_parasitics -placement

# Write the abstract once, and one timing view per session
if { $::env(VIEW_LEF) != "" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "write_views: wrote $::env(VIEW_LEF)"
}
write_timing_model -library_name rdo_lane_$::env(VIEW_CORNER) $::env(VIEW_LIB)
puts "write_views: wrote $::env(VIEW_LIB)"
