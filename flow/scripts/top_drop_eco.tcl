# Search engine's mend on the routed top, from the patch plan of
# top_drop_cones.py: new gates for the changed registers' D inputs, the old
# drivers swept once nothing reads them
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] trunk_wires.tcl]
load_design 6_0_drop.odb 6_0_drop.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(DROP_ECO_THREADS)
package require json

set block [ord::get_db_block]
set plan [json::json2dict [read [open $::env(DROP_ECO_PLAN)]]]
set prefix u_search/
# The clk_dsp trunk of the 1.1 top, whose wires the route must leave as they are
set trunk [trunk_wires_nets $block clk_dsp_trunk]
puts "drop ECO: [llength $trunk] clk_dsp trunk nets held: $trunk"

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

proc drop_eco_slack {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {$pin eq ""} {
        drop_eco_fail "the timer has no pin $name"
      }
      return [get_property $pin slack_max]
    }
  }
  foreach bterm [$net getBTerms] {
    return [get_property [get_ports [$bterm getName]] slack_max]
  }
  drop_eco_fail "net [$net getName] has no driver"
}

# The output net of an inverter that the layout already has on a net
proc drop_eco_inverse {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inverter [$iterm getInst]
    if {![string match INVx*_ASAP7_75t_* [[$inverter getMaster] getName]]} continue
    set out [[drop_eco_iterm $inverter Y] getNet]
    if {$out ne "NULL"} {
      return $out
    }
  }
  return NULL
}

# Setup slack of each net of the layout that a new gate reads, estimated from
# placement before any change. It orders the nets when the gates are placed,
# and an OR2 of the plan that reads a net with less than
# drop_eco_slack_margin of it is built as a NAND2 of its inputs' complements
# where the layout has an inverter on each, so that the slow net gains no
# load. The NAND2 has the OR2's drive: a NAND2x1 in place of the OR2x2 drove
# the 70 um to the NOR2s with a slew of 0.33 ns, over the limit of 0.32. The drop net lies on the search engine's worst path (+4.5 ps at SS in
# release 1.1), and the OR2 that read it cost that path 20 ps, which sign-off's
# setup at SS missed by 15 ps.
set drop_eco_slack_margin 50.0
estimate_parasitics -placement
set net_slack {}
set rewritten {}
foreach gate [dict get $plan gates] {
  set slowest {}
  set inverses {}
  dict for {pin reference} [dict get $gate inputs] {
    if {[dict exists $reference gate]} {
      lappend inverses NULL
      continue
    }
    set net [drop_eco_net $reference]
    set slack [drop_eco_slack $net]
    dict set net_slack [$net getName] $slack
    if {$slowest eq "" || $slack < $slowest} {
      set slowest $slack
    }
    lappend inverses [drop_eco_inverse $net]
  }
  if {[string match OR2x*_ASAP7_75t_* [dict get $gate master]] && $slowest ne "" && $slowest < $drop_eco_slack_margin &&
      [lsearch -exact $inverses NULL] < 0} {
    set inputs {}
    foreach pin [dict keys [dict get $gate inputs]] inverse $inverses {
      dict set inputs $pin $inverse
      dict set net_slack [$inverse getName] [drop_eco_slack $inverse]
    }
    if {![regsub {^OR2(x[0-9]+_)} [dict get $gate master] {NAND2\1} nand]} {
      drop_eco_fail "no NAND2 of the drive of [dict get $gate master]"
    }
    dict set rewritten [dict get $gate name] [list $nand $inputs]
  }
}

global_route -start_incremental

# New gates, each input before its reader
set gate_nets {}
set added {}
set touched {}
foreach gate [dict get $plan gates] {
  set name $prefix[dict get $gate name]
  set master_name [dict get $gate master]
  if {[dict exists $rewritten [dict get $gate name]]} {
    lassign [dict get $rewritten [dict get $gate name]] master_name inverse_inputs
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    drop_eco_fail "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  [drop_eco_iterm $inst [dict get $gate output]] connect $net
  dict for {pin reference} [dict get $gate inputs] {
    if {[dict exists $rewritten [dict get $gate name]]} {
      set source [dict get $inverse_inputs $pin]
    } else {
      set source [drop_eco_net $reference]
    }
    [drop_eco_iterm $inst $pin] connect $source
    lappend touched [$source getName]
  }
  dict set gate_nets [dict get $gate name] $net
  lappend added $inst
  lappend touched ${name}_out
  if {[dict exists $rewritten [dict get $gate name]]} {
    puts "drop ECO: $name ($master_name of the complements\
      [join [lmap {pin source} $inverse_inputs {$source getName}] {, }]), for [dict get $gate master]\
      [dict get $gate synthesized] of the resynthesized netlist"
  } else {
    puts "drop ECO: $name ($master_name), as [dict get $gate synthesized] of the resynthesized netlist"
  }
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

# Each new gate goes where it lengthens the nets of the layout that it reads
# the least, the net with the least setup slack first, so that the paths
# through those nets keep their timing; of such places, the one nearest the
# middle of all the pins it joins. Its own output net takes the distance.
# Placed at the middle of its pins, the OR2 of the drop net added 10.6 um to
# that net, which lies on the search engine's worst path, and sign-off's
# setup at SS missed by 15 ps. Slack here is the timer's estimate from
# placement, which serves only to order the nets. The fill around the place
# is taken out, and only the new gates move.
proc drop_eco_growth {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {max(0, $x0 - $x) + max(0, $x - $x1) + max(0, $y0 - $y) + max(0, $y - $y1)}]
}

set new_nets [dict values $gate_nets]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach_x [ord::microns_to_dbu 1.0]
set fill_removed 0
foreach inst $added {
  set xs {}
  set ys {}
  set read {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set net_xs {}
    set net_ys {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [lsearch -exact $added [$other getInst]] >= 0} continue
      lassign [[$other getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      lappend net_xs $x
      lappend net_ys $y
    }
    if {[$iterm isInputSignal] && [lsearch -exact $new_nets $net] < 0 && [llength $net_xs]} {
      if {![dict exists $net_slack [$net getName]]} {
        drop_eco_fail "[$inst getName] reads [$net getName], which the plan does not name"
      }
      lappend read [list [dict get $net_slack [$net getName]] [$net getName] [list [tcl::mathfunc::min {*}$net_xs] \
        [tcl::mathfunc::min {*}$net_ys] [tcl::mathfunc::max {*}$net_xs] [tcl::mathfunc::max {*}$net_ys]]]
    }
  }
  if {![llength $xs]} {
    drop_eco_fail "[$inst getName] has no placed neighbour"
  }
  set cx [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set cy [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  set read [lsort -real -index 0 $read]
  set candidates [list [list $cx $cy]]
  foreach entry $read {
    lassign [lindex $entry 2] x0 y0 x1 y1
    lappend candidates [list [expr {min(max($cx, $x0), $x1)}] [expr {min(max($cy, $y0), $y1)}]]
  }
  # Compared growth by growth in slack order, then by the distance
  set best {}
  foreach candidate $candidates {
    lassign $candidate x y
    set key {}
    foreach entry $read {
      lappend key [drop_eco_growth [lindex $entry 2] $x $y]
    }
    lappend key [expr {abs($x - $cx) + abs($y - $cy)}]
    set better [expr {$best eq ""}]
    foreach a $key b [lindex $best 0] {
      if {$better || $a > $b} break
      if {$a < $b} {
        set better 1
        break
      }
    }
    if {$better} {
      set best [list $key $x $y]
    }
  }
  lassign $best key x y
  foreach entry $read growth [lrange $key 0 end-1] {
    lassign $entry slack name box
    puts "drop ECO: [$inst getName] reads $name (estimated slack [format %.1f $slack] ps), its pins over\
      [join [lmap v $box {ord::dbu_to_microns $v}] { }] um, lengthened by [ord::dbu_to_microns $growth] um"
  }
  puts "drop ECO: [$inst getName] goes [ord::dbu_to_microns [lindex $key end]] um from the middle of its pins"
  set y [expr {int($y / $row_height) * $row_height}]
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
# DROP_ECO_STOP=place ends a trial here, before any wire changes, with the
# estimated slack of the nets that the new gates read
if {[info exists ::env(DROP_ECO_STOP)] && $::env(DROP_ECO_STOP) eq "place"} {
  estimate_parasitics -placement
  dict for {name slack} $net_slack {
    puts "drop ECO: $name estimated slack [format %.1f $slack] ps before, [format %.1f [drop_eco_slack [$block findNet $name]]] ps placed"
  }
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      puts "drop ECO: [get_full_name $pin] estimated slew [format %.1f [get_property $pin slew_max]] ps"
    }
  }
  orfs_write_db $::env(RESULTS_DIR)/6_0_drop_placed.odb
  puts "drop ECO: stopped after placement (DROP_ECO_STOP)"
  exit 0
}

# The touched nets and those of the cells beside the new gates are routed
# again. A neighbour's pin keeps its old access in its wire otherwise, which
# stopped the top's timing ECO with DRT-1231. The trunk's nets are not among
# them: a change that touched one would fail here, and a trunk net beside a
# new gate keeps its wire.
set reach [ord::microns_to_dbu 0.3]
set nets {}
foreach name [lsort -unique $touched] {
  if {$name in $trunk} {
    drop_eco_fail "the change touches trunk net $name"
  }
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
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getName] in $trunk} {
        puts "drop ECO: trunk net [$net getName] beside [$new getName] keeps its wire"
        continue
      }
      dict set nets [$net getName] $net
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
# The route rips up no net but those destroyed above: every other net with a
# wire, the trunk's eighteen among them, goes in with FIXED wires and comes
# out as it was in the 1.1 top, code for code (trunk_wires.tcl), so that the
# trunk's wires and their neighbours keep the 1.1 top's parasitics
set held_names {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  lappend held_names [$net getName]
}
foreach name $trunk {
  if {$name ni $held_names} {
    drop_eco_fail "trunk net $name is not among the held nets"
  }
}
set held [trunk_wires_hold $block $held_names]
puts "drop ECO: [llength $held_names] nets held with FIXED wires, the [llength $trunk] trunk nets among them"
detailed_route -output_drc $::env(REPORTS_DIR)/6_drop_drc.rpt -droute_end_iter 64 -verbose 1
trunk_wires_release $block $held
puts "drop ECO: the [llength $held_names] held nets' wires are as in the 1.1 top, the [llength $trunk] trunk nets' among them"
# The router's own markers: the report is empty when none is left. A route
# that left some writes its database under another name and fails.
set drc_report $::env(REPORTS_DIR)/6_drop_drc.rpt
if {![file exists $drc_report] || [file size $drc_report] > 0} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_unclean.odb
  drop_eco_fail "the detailed route left violations, or wrote no report ($drc_report); database 6_1_unclean.odb"
}

# Fill and supplies
filler_placement -prefix DROPFILL_ $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
