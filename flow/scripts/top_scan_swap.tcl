# Scan swap of the top's own flops: each DFFHQN or DFFLQN becomes its SDF twin
# with SE on scan_en. The tiles are hardened blocks and keep their own chains.

set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
  error "top scan swap: scan_en drives nothing"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} continue
  set scan_master [$db findMaster "SDF${edge}x${drive}_${suffix}"]
  if {$scan_master eq "NULL"} {
    error "top scan swap: no scan twin for [$master getName]"
  }

  # Same name, place and nets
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
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}

# Any other register would break its chain
foreach register [all_registers -cells] {
  set cell_name [get_property $register ref_name]
  if {![regexp {^(SDF|ICG|rxeq_tile$)} $cell_name]} {
    error "top scan swap: [get_full_name $register] ($cell_name) has no scan twin"
  }
}
puts "top scan swap: $swapped flops"
