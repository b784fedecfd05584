# every DFFHQN flop becomes the SDFH flop of the same drive and flavour
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  set scan_port [$block findBTerm scan_en]
  if { $scan_port == "NULL" } {
    utl::error FLW 930 "the netlist has no scan_en port"
  }
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

set swapped 0
set others [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix] } {
    if { [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] } {
      dict incr others $master_name
    }
    continue
  }
  set scan_master [$db findMaster "SDFH${drive}_$suffix"]
  if { $scan_master == "NULL" } {
    utl::error FLW 931 "no scan flop SDFH${drive}_$suffix for [$inst getName]"
  }

  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    lappend connections $pin $net
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }

  # each flop shifts from itself until the chains are stitched after placement
  [$scan_inst findITerm SE] connect $scan_enable
  set own_output [[$scan_inst findITerm QN] getNet]
  if { $own_output == "NULL" } {
    set own_output [odb::dbNet_create $block "${name}_scan_out"]
    [$scan_inst findITerm QN] connect $own_output
  }
  [$scan_inst findITerm SI] connect $own_output
  incr swapped
}

puts "scan swap: $swapped flops now scan flops"
dict for {master count} $others {
  puts "scan swap: $count $master left as they are"
}
