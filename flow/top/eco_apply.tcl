# cuero_rdo swaps onto the routed top

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set file [open $::env(ECO_SWAPS)]
set count 0
while { [gets $file line] >= 0 } {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if { $inst == "NULL" || $master == "NULL" } {
    utl::error FLW 973 "eco_apply: no instance $name or master $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $file
puts "eco: $count swaps applied to $::env(ECO_IN)"
write_db $::env(ECO_OUT)
