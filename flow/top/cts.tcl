# cuero_rdo clock tree set-up

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Drop the unit regions
# They keep each unit together through placement. Tree and repair buffers
# join no region, and the legalizer keeps every cell out of a region that it
# does not belong to, so each buffer that repair drops among a unit's cells
# would be moved out of the unit: 13,111 hold buffers took the legalizer over
# 50 minutes in the collector's and dispatcher's regions.
set regions [[ord::get_db_block] getRegions]
foreach region $regions {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
puts "cts: dropped [llength $regions] unit regions"

# Detach the lane clock pins
# The tree builder would put the lanes on a macro tree of their own. They
# hang on the trunk's column taps instead (clock_trunk.tcl), and the trees
# are balanced against the lanes' insertion delay after the tree is built.
set ::top_lane_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] != "rdo_lane" } {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if { $net == "NULL" || [$net getName] != "clk" } {
    utl::error FLW 950 "cts: [$inst getName]/clk is not on the clk port net"
  }
  $iterm disconnect
  lappend ::top_lane_clock_pins $iterm
}
puts "cts: detached [llength $::top_lane_clock_pins] lane clock pins from clk"

# Build the trunk and hand the tree builder the nets below it
source [file join [file dirname [info script]] clock_trunk.tcl]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $::top_tree_nets " "]]

source [file join [file dirname [info script]] displacement.tcl]
