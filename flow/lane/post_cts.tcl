# Port budgets after the clock tree

# The budgets follow the built tree, so the SDC is read again once it exists.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
global_connect
