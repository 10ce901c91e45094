# cuero_rdo routed picture

read_db $::env(PICTURE_ODB)

# Drop the supply mesh from this session's copy, because this build draws
# every layer without a GUI and the M7 to M9 straps would cover the cells
# and signal wires. The database on disk is not written.
foreach net [[ord::get_db_block] getNets] {
  if { [$net isSpecial] } {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
exit
