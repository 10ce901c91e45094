# cuero_rdo net names

# Rename every net that shares its name with an instance
# Sign-off read top_be_16's eight such nets (the scan outputs' launch and
# repeater nets) as nets without parasitics, since a Verilog netlist and a
# SPEF name map keep nets and instances in one name space.
read_db $::env(NAMES_ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] == "NULL" } {
    continue
  }
  set new_name ${name}_net
  if { [$block findNet $new_name] != "NULL" || [$block findInst $new_name] != "NULL" } {
    utl::error FLW 974 "net_names: $new_name is taken"
  }
  $net rename $new_name
  puts "net_names: $name renamed $new_name"
  incr renamed
}
puts "net_names: $renamed nets renamed"

# Write the database, then its netlist and its extraction
write_db $::env(NAMES_ODB)
if { $renamed > 0 && $::env(NAMES_VERILOG) != "" } {
  write_verilog $::env(NAMES_VERILOG)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(NAMES_SPEF)
}
