# Netlist of a database without its physical cells

read_db $::env(NETLIST_ODB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isFiller] || [$master getType] in { CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST } } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
