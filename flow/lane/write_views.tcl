# rdo_lane abstract and timing views

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The constraints come without their driving cell (the make target strips
# it): the top sees the lane's ports through its own drivers, and OpenSTA's
# set_drive 0 would not clear a driving cell already set, which write_timing_model
# then counts into every arc from the clock port.
estimate_parasitics -placement

# Write the abstract once, and one timing view per session
if { $::env(VIEW_LEF) != "" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "write_views: wrote $::env(VIEW_LEF)"
}
write_timing_model -library_name rdo_lane_$::env(VIEW_CORNER) $::env(VIEW_LIB)

# Drop the clock tree arcs. Before the tree they hold the delay of the
# unbuffered gated clock nets (several ns), which the top would take as the
# lane's insertion delay, while every data arc counts from an ideal clock.
set handle [open $::env(VIEW_LIB)]
set text [read $handle]
close $handle
set arcs [regsub -all {\n\s*timing\(\) \{\n\s*timing_sense : positive_unate;\n\s*timing_type : (min|max)_clock_tree_path;\n\s*cell_rise\(scalar\) \{\n\s*values\("[^"]*"\);\n\s*\}\n\s*cell_fall\(scalar\) \{\n\s*values\("[^"]*"\);\n\s*\}\n\s*\}} $text {} text]
if { $arcs != 2 } {
  error "write_views: found $arcs clock tree arcs in $::env(VIEW_LIB), expected 2"
}
set handle [open $::env(VIEW_LIB) w]
puts -nonewline $handle $text
close $handle
puts "write_views: wrote $::env(VIEW_LIB) without its $arcs clock tree arcs"
