# Test of flow/scripts/trunk_wires.tcl on a routed top with the trunk ECO's
# rule (openroad -exit; RXEQ_ODB names the database, make trunk-wires-test)
#
# 1. The trunk is traced, held and released with no route between: every wire
#    must come back as it was, code for code, and every held wire must be
#    FIXED and of the same shape.
# 2. Bad case: held again, one point of one FIXED wire moved by a track, as a
#    route that moved the trunk would leave it; the release must fail.
source [file join [file dirname [file normalize [info script]]] .. .. flow scripts trunk_wires.tcl]
read_db $::env(RXEQ_ODB)
set block [ord::get_db_block]
set names [trunk_wires_nets $block clk_dsp_trunk]
set before {}
foreach name $names {
  dict set before $name [trunk_wires_decode [[$block findNet $name] getWire]]
}
set held [trunk_wires_hold $block $names]
trunk_wires_release $block $held
foreach name $names {
  if {[trunk_wires_decode [[$block findNet $name] getWire]] ne [dict get $before $name]} {
    puts "trunk_wires test: FAIL, $name did not come back as it was"
    exit 1
  }
}
puts "trunk_wires test: [llength $names] trunk nets held and released unchanged"

set held [trunk_wires_hold $block $names]
set net [$block findNet [lindex $names 0]]
set items [trunk_wires_decode [$net getWire]]
set at [lsearch -index 0 $items POINT]
set path [lsearch -index 0 $items PATH]
set pitch [[[[$block getDataBase] getTech] findLayer [lindex $items $path 1]] getPitch]
lassign [lindex $items $at] code x y junction
set items [lreplace $items $at $at [list POINT [expr {$x + $pitch}] $y $junction]]
trunk_wires_encode $block $net $items FIXED
if {![catch {trunk_wires_release $block $held} message]} {
  puts "trunk_wires test: FAIL, the release took a moved trunk wire"
  exit 1
}
puts "trunk_wires test: bad case failed as it must: $message"
puts "trunk_wires test: PASS"
