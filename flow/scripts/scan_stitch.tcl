# Scan stitch by location, after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 8}]
set in_port [expr {[info exists ::env(SCAN_IN_PORT)] ? $::env(SCAN_IN_PORT) : "scan_in"}]
set out_port [expr {[info exists ::env(SCAN_OUT_PORT)] ? $::env(SCAN_OUT_PORT) : "scan_out"}]
set not_last [expr {[info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : ""}]

proc scan_master {db name} {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "scan stitch: no cell $name"
  }
  return $master
}

proc scan_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "scan stitch: net $name already exists"
  }
  return $net
}

proc pin_x {term} {
  set box [$term getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc place_near {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Scan flops, south to north
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan stitch: $flop_count scan flops for $chain_count chains"
}
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  # Each chain takes a band of rows, and lengths differ by one flop at most
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
  set band [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length

  # Serpentine through the band in an odd number of sweeps, so that the chain
  # ends at the east side like it starts at the west
  set band_height [expr {[lindex $band end 2] - [lindex $band 0 2]}]
  set sweeps [expr {int(sqrt($length * $band_height / (3.0 * $core_width)))}]
  set sweeps [expr {max(1, $sweeps | 1)}]
  set order {}
  for {set sweep 0} {$sweep < $sweeps} {incr sweep} {
    set part [lrange $band [expr {$sweep * $length / $sweeps}] [expr {($sweep + 1) * $length / $sweeps - 1}]]
    set direction [expr {$sweep % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lmap entry [lsort -integer $direction -index 1 $part] {lindex $entry 0}]
  }

  # Keep a synchronizer's first stage off the chain's end
  if {$not_last ne "" && [string match $not_last [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
  }

  # Scan input port through a buffer
  set in_term [$block findBTerm "$in_port\[$chain\]"]
  set port_net [$in_term getNet]
  if {$port_net eq "NULL"} {
    set port_net [scan_net $block "$in_port\[$chain\]"]
    $in_term connect $port_net
  }
  set first_flop [lindex $order 0]
  set vt [lindex [regexp -inline {_ASAP7_75t_\w+$} [[$first_flop getMaster] getName]] 0]
  set buffer [odb::dbInst_create $block [scan_master $db BUFx2$vt] "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $port_net
  set previous [scan_net $block "scan_chain${chain}_in"]
  [$buffer findITerm Y] connect $previous
  place_near $buffer [pin_x $in_term] [$core yMin]

  # Flop to flop
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # Negative-level lockup latch on the last flop's clock
  set last_flop [lindex $order end]
  set vt [lindex [regexp -inline {_ASAP7_75t_\w+$} [[$last_flop getMaster] getName]] 0]
  set latch [odb::dbInst_create $block [scan_master $db DLLx1$vt] "scan_lockup_$chain"]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
  set latch_net [scan_net $block "scan_chain${chain}_out"]
  [$latch findITerm Q] connect $latch_net
  place_near $latch {*}[$last_flop getLocation]

  # Scan output port through a buffer, replacing its tie-off
  set out_term [$block findBTerm "$out_port\[$chain\]"]
  set tie_net [$out_term getNet]
  if {$tie_net ne "NULL"} {
    $out_term disconnect
    set drivers [$tie_net getITerms]
    foreach iterm $drivers {
      if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        error "scan stitch: $out_port\[$chain\] is driven by [[$iterm getInst] getName], not a tie cell"
      }
    }
    if {[llength [$tie_net getBTerms]] == 0} {
      foreach iterm $drivers {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  set buffer [odb::dbInst_create $block [scan_master $db BUFx2$vt] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $latch_net
  set port_net [scan_net $block "scan_chain${chain}_port"]
  [$buffer findITerm Y] connect $port_net
  $out_term connect $port_net
  place_near $buffer [pin_x $out_term] [$core yMin]

  puts $report "chain $chain: $length flops, $sweeps sweeps, [[lindex $order 0] getName] to [$last_flop getName]"
}
close $report
puts "Scan stitch: $flop_count flops in $chain_count chains"
