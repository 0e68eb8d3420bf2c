# Search engine's mend on the routed top, from the patch plan of
# top_drop_cones.py: new gates for the changed registers' D inputs, the old
# drivers swept once nothing reads them
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_drop.odb 6_0_drop.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(DROP_ECO_THREADS)
package require json

set block [ord::get_db_block]
set plan [json::json2dict [read [open $::env(DROP_ECO_PLAN)]]]
set prefix u_search/

proc drop_eco_fail {message} {
  error "drop ECO: $message"
}

proc drop_eco_inst {name} {
  global block prefix
  set inst [$block findInst $prefix$name]
  if {$inst eq "NULL"} {
    drop_eco_fail "no instance $prefix$name"
  }
  return $inst
}

proc drop_eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    drop_eco_fail "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# A reference is a new gate's output or the net at a pin of the layout
proc drop_eco_net {reference} {
  global gate_nets
  if {[dict exists $reference gate]} {
    return [dict get $gate_nets [dict get $reference gate]]
  }
  set iterm [drop_eco_iterm [drop_eco_inst [dict get $reference instance]] [dict get $reference pin]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    drop_eco_fail "[[$iterm getInst] getName]/[dict get $reference pin] is not connected"
  }
  return $net
}

global_route -start_incremental

# New gates, each input before its reader
set gate_nets {}
set added {}
set touched {}
foreach gate [dict get $plan gates] {
  set name $prefix[dict get $gate name]
  set master [[ord::get_db] findMaster [dict get $gate master]]
  if {$master eq "NULL"} {
    drop_eco_fail "no master [dict get $gate master]"
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  [drop_eco_iterm $inst [dict get $gate output]] connect $net
  dict for {pin reference} [dict get $gate inputs] {
    set source [drop_eco_net $reference]
    [drop_eco_iterm $inst $pin] connect $source
    lappend touched [$source getName]
  }
  dict set gate_nets [dict get $gate name] $net
  lappend added $inst
  lappend touched ${name}_out
  puts "drop ECO: $name ([dict get $gate master]), as [dict get $gate synthesized] of the resynthesized netlist"
}

# The changed registers take the new D inputs
set old_nets {}
foreach register [dict get $plan registers] {
  set flop [drop_eco_inst [dict get $register register]]
  set data [drop_eco_iterm $flop D]
  set old [$data getNet]
  set new [drop_eco_net [dict get $register D]]
  $data disconnect
  $data connect $new
  lappend old_nets $old
  lappend touched [$new getName]
  puts "drop ECO: [$flop getName] D from [$old getName] to [$new getName]"
}

# Sweep what no longer drives anything
set removed {}
set sweep $old_nets
while {[llength $sweep]} {
  set net [lindex $sweep 0]
  set sweep [lrange $sweep 1 end]
  if {[llength [$net getBTerms]]} continue
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} continue
  if {$driver ne "NULL"} {
    if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && ![$input isSpecial] && $input ne $net} {
        lappend sweep $input
        lappend touched [$input getName]
      }
    }
    lappend removed "[$driver getName] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
puts "drop ECO: [llength $added] cells added, [llength $removed] removed"
foreach line $removed {
  puts "drop ECO: removed $line"
}

# Each new gate goes among the pins it joins. The fill around that place is
# taken out, and only the new gates move.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach_x [ord::microns_to_dbu 1.0]
set fill_removed 0
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [lsearch -exact $added [$other getInst]] >= 0} continue
      lassign [[$other getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    drop_eco_fail "[$inst getName] has no placed neighbour"
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys] / $row_height) * $row_height}]
  foreach other [$block getInsts] {
    set master [[$other getMaster] getName]
    if {![string match FILLER* $master] && ![string match DECAP* $master]} continue
    set box [$other getBBox]
    if {[$box xMax] < $x - $reach_x || [$box xMin] > $x + $reach_x} continue
    if {[$box yMax] <= $y - $row_height || [$box yMin] >= $y + 2 * $row_height} continue
    odb::dbInst_destroy $other
    incr fill_removed
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "drop ECO: $fill_removed fill cells taken out"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts "drop ECO: [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# The touched nets and those of the cells beside the new gates are routed
# again. A neighbour's pin keeps its old access in its wire otherwise, which
# stopped the top's timing ECO with DRT-1231.
set reach [ord::microns_to_dbu 0.3]
set nets {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set nets $name $net
  }
}
foreach new $added {
  set new_box [$new getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] + $reach < [$new_box xMin] || [$box xMin] - $reach > [$new_box xMax]} continue
    if {[$box yMax] < [$new_box yMin] - $row_height || [$box yMin] > [$new_box yMax] + $row_height} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
}
puts "drop ECO: [dict size $nets] nets routed again"
dict for {name net} $nets {
  puts "drop ECO: net $name"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_drop_drc.rpt -droute_end_iter 64 -verbose 1

# Fill and supplies
filler_placement -prefix DROPFILL_ $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
