# Scan flop swap

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]
set scan_port [$scan_block findBTerm scan_en]
if { $scan_port == "NULL" } {
  utl::error FLW 901 "scan swap: the design has no scan_en port"
}
set scan_enable [$scan_port getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $scan_block scan_en]
  $scan_port connect $scan_enable
}

# Collect the flops before the block changes under the loop
set plain_flops {}
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFF(ASR)} $master_name] } {
    utl::error FLW 902 "scan swap: [$inst getName] ($master_name) has an asynchronous reset"
  }
  if { [regexp {^DFF[HL]Q} $master_name] } {
    lappend plain_flops $inst
  }
}

set swapped 0
set inverted 0
foreach inst $plain_flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  regexp {^DFF([HL])Q(N?)x(\d+)_ASAP7_75t_(\w+)$} $master_name -> edge has_qn drive vt

  # Pick the scan twin of the same edge, drive and Vt
  set scan_drive [expr { $drive > 4 ? 4 : $drive }]
  set scan_master [$scan_db findMaster SDF${edge}x${scan_drive}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    utl::error FLW 903 "scan swap: no SDF${edge}x${scan_drive} in the $vt library for $name"
  }

  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  if { $has_qn == "N" } {
    set out_net [[$inst findITerm QN] getNet]
  } else {
    set out_net [[$inst findITerm Q] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $scan_block $scan_master $name]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D] connect $data_net
  [$flop findITerm SE] connect $scan_enable

  # SDFH has only QN, so a Q flop drives its old net through an inverter.
  if { $has_qn == "N" && $out_net != "NULL" } {
    [$flop findITerm QN] connect $out_net
  } elseif { $out_net != "NULL" } {
    set inverted_net [odb::dbNet_create $scan_block ${name}_qn]
    [$flop findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $scan_block \
      [$scan_db findMaster INVx2_ASAP7_75t_$vt] ${name}_q_inv]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $out_net
    incr inverted
  }
  incr swapped
}

# Report the swap
set remaining 0
foreach inst [$scan_block getInsts] {
  if { [regexp {^DFF} [[$inst getMaster] getName]] } {
    incr remaining
  }
}
puts "scan swap: $swapped flops to SDF, $inverted with an output inverter, $remaining plain flops left"
if { $remaining > 0 } {
  utl::error FLW 904 "scan swap: $remaining plain flops remain"
}
