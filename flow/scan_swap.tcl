set db [ord::get_db]
set block [ord::get_db_block]

set enable_term [$block findBTerm scan_en]
if { $enable_term == "NULL" } {
  utl::error FLW 721 "No scan_en port"
}
set scan_enable [$enable_term getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  $enable_term connect $scan_enable
}

# FLOP SWAP
# Each flop becomes the scan flop of the same clock edge and drive. The scan
# flops have only QN: a flop with Q gets an inverter behind QN so that the
# logic sees the same value.
set swapped 0
set inverted 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])(QN?)x(\d+)_ASAP7_75t_(\w+)$} $master_name -> edge output drive vt] } {
    if { [string match DFF* $master_name] } {
      lappend left [$inst getName]
    }
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$vt"]
  if { $scan_master == "NULL" } {
    lappend left [$inst getName]
    continue
  }

  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm $output] getNet]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm SE] connect $scan_enable
  if { $output == "QN" && $output_net != "NULL" } {
    [$scan_inst findITerm QN] connect $output_net
  } elseif { $output == "Q" && $output_net != "NULL" } {
    set inverter_master [$db findMaster "INVx2_ASAP7_75t_$vt"]
    set inverter [odb::dbInst_create $block $inverter_master "${name}_q"]
    set inverted_net [odb::dbNet_create $block "${name}_qn"]
    [$scan_inst findITerm QN] connect $inverted_net
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output_net
    incr inverted
  }
  incr swapped
}

utl::info FLW 722 "Scan swap: $swapped flops, $inverted of them with an inverter behind QN"
if { [llength $left] > 0 } {
  utl::warn FLW 723 "[llength $left] flops have no scan twin and stay off the chains:\
    [lrange $left 0 9]"
}
