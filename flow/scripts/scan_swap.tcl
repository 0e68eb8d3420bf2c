# Scan swap: every plain flop becomes its scan twin, with SE on the scan enable

set block [ord::get_db_block]
set db [ord::get_db]
set enable_port [expr {[info exists ::env(SCAN_ENABLE_PORT)] ? $::env(SCAN_ENABLE_PORT) : "scan_en"}]
set enable_net [[$block findBTerm $enable_port] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_${suffix}"]
  if {$scan_master eq "NULL"} {
    error "no scan twin for [$master getName]"
  }

  # Keep the register's name, place and connections
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}

# A register left without a scan twin would break its chain
foreach register [all_registers -edge_triggered -cells] {
  set cell_name [get_property $register ref_name]
  if {![string match SDF* $cell_name]} {
    error "register [get_full_name $register] ($cell_name) has no scan twin"
  }
}
puts "Scan swap: $swapped flops replaced by scan flops"
