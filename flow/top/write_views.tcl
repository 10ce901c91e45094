# cuero_rdo views

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Read the routed parasitics around the constraints
# The budgets follow the built tree, and a load set after the SPEF is timed
# only once the SPEF is read again.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# Write the abstract once, and one timing view per session
if { $::env(VIEW_LEF) != "" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "write_views: wrote $::env(VIEW_LEF)"
}
write_timing_model -library_name cuero_rdo_$::env(VIEW_CORNER) $::env(VIEW_LIB)
puts "write_views: wrote $::env(VIEW_LIB) at the $::env(VIEW_CORNER) corner"
