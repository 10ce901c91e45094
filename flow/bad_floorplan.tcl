# Lane databases with one fault each

# BAD_KIND sram turns one SRAM, and scan opens the SI of one flop in the
# middle of the flops, which breaks its chain.
read_db $::env(BAD_INPUT_ODB)
set block [ord::get_db_block]
set kind [expr { [info exists ::env(BAD_KIND)] ? $::env(BAD_KIND) : "sram" }]

# Turn the first west SRAM
if { $kind == "sram" } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "fakeram_256x64" && [$inst getOrient] == "MY" } {
      $inst setPlacementStatus PLACED
      $inst setOrient R0
      puts "bad_floorplan: [$inst getName] turned from MY to R0"
      break
    }
  }
}

# Open the SI of the middle scan flop
if { $kind == "scan" } {
  set flops [lsearch -all -inline -glob [lmap inst [$block getInsts] {
    list [[$inst getMaster] getName] $inst }] {SDF*}]
  set flop [lindex $flops [expr { [llength $flops] / 2 } ] 1]
  [$flop findITerm SI] disconnect
  puts "bad_floorplan: opened the SI of [$flop getName]"
}
write_db $::env(BAD_OUTPUT_ODB)
