# Lane database with one SRAM turned

read_db $::env(BAD_INPUT_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x64" && [$inst getOrient] == "MY" } {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    puts "bad_floorplan: [$inst getName] turned from MY to R0"
    break
  }
}
write_db $::env(BAD_OUTPUT_ODB)
