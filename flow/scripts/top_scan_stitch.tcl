# Top scan stitch by location: each chain enters at scan_in[i], passes tiles 0
# to 15 on their chain i, and takes the top's flops in x order between the
# tiles they sit under, so no chain runs back along the strip

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set lanes 16
set first_stage */first_stage*

proc stitch_error {message} {
  error "top scan stitch: $message"
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    stitch_error "no cell $name"
  }
  return $master
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    stitch_error "net $name already exists"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc is_top_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# The clock port at the root of a clock pin, through gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  stitch_error "no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Drop a net that nothing reads any more, with the tie cell or buffer that
# drove it and, behind a buffer, its input net in turn
proc drop_if_unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set driver [driver_of $net]
  if {[llength [$net getITerms]] > ($driver ne "" ? 1 : 0)} return
  set upstream "NULL"
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} return
    set input [$inst findITerm A]
    if {$input ne "NULL"} {
      set upstream [$input getNet]
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  drop_if_unread $upstream
}

proc disconnect {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  $iterm disconnect
  drop_if_unread $net
}

# Scan flops of the top with their domain and place
set core [$block getCoreArea]
set strip_bottom [$core yMin]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list $inst [centre_x $inst] [clock_root [$inst findITerm CLK]]]
  }
}

# Tiles, west to east
for {set lane 0} {$lane < $lanes} {incr lane} {
  set tile($lane) [$block findInst u_tile_$lane]
  if {$tile($lane) eq "NULL"} {
    stitch_error "no instance u_tile_$lane"
  }
  set tile_x($lane) [centre_x $tile($lane)]
  set tile_domain($lane) [clock_root [$tile($lane) findITerm clk_dsp]]
}

# Segment k holds the flops between the middles of tiles k-1 and k
foreach entry [lsort -integer -index 1 $flops] {
  set segment 0
  while {$segment < $lanes && [lindex $entry 1] >= $tile_x($segment)} {
    incr segment
  }
  lappend segment_flops($segment) $entry
}

# Within a segment the management flops go as one block, at their mean x, so
# that a chain changes clock at most twice there
proc domain_blocks {entries} {
  set management [lsearch -all -inline -index 2 $entries clk_mgmt]
  if {[llength $management] == 0} {
    return $entries
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $management {lindex $entry 1}]] / [llength $management]}]
  set west {}
  set east {}
  foreach entry $entries {
    if {[lindex $entry 2] eq "clk_mgmt"} continue
    if {[lindex $entry 1] < $mean} {
      lappend west $entry
    } else {
      lappend east $entry
    }
  }
  return [concat $west $management $east]
}

# Deal each segment's flops to the chains in turn, carrying the turn over so
# that the chains stay within a flop of each other
set turn 0
for {set segment 0} {$segment <= $lanes} {incr segment} {
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set dealt($chain,$segment) {}
  }
  if {![info exists segment_flops($segment)]} continue
  foreach entry [domain_blocks $segment_flops($segment)] {
    lappend dealt($turn,$segment) $entry
    set turn [expr {($turn + 1) % $chain_count}]
  }
}

# Free the tiles' scan pins and the scan ports of what synthesis tied to them
for {set lane 0} {$lane < $lanes} {incr lane} {
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    disconnect [$tile($lane) findITerm "scan_in\[$chain\]"]
    disconnect [$tile($lane) findITerm "scan_out\[$chain\]"]
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set order [open $::env(REPORTS_DIR)/scan_chains.txt w]
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    stitch_error "no port scan_in\[$chain\] or scan_out\[$chain\]"
  }

  # Elements in chain order: {instance input output domain}
  set elements {}
  for {set segment 0} {$segment <= $lanes} {incr segment} {
    foreach entry $dealt($chain,$segment) {
      lassign $entry inst x domain
      lappend elements [list $inst SI QN $domain]
    }
    if {$segment < $lanes} {
      lappend elements [list $tile($segment) "scan_in\[$chain\]" "scan_out\[$chain\]" $tile_domain($segment)]
    }
  }

  # Outside shift a synchronizer's first stage must feed its second stage and
  # nothing else. A scan input of a flop is then cut by case analysis, but a
  # tile's scan input, a lockup latch or a port is not. So each first stage
  # moves to just ahead of the nearest top flop of its own clock.
  set moved {}
  foreach element $elements {
    if {[string match $first_stage [[lindex $element 0] getName]]} {
      lappend moved $element
    }
  }
  foreach element $moved {
    set from [lsearch -exact -index 0 $elements [lindex $element 0]]
    set next [lindex $elements [expr {$from + 1}]]
    if {$next ne "" && [is_top_flop [lindex $next 0]] && [lindex $next 3] eq [lindex $element 3]
        && ![string match $first_stage [[lindex $next 0] getName]]} continue
    set elements [lreplace $elements $from $from]
    set best ""
    for {set index 0} {$index < [llength $elements]} {incr index} {
      set candidate [lindex $elements $index]
      if {![is_top_flop [lindex $candidate 0]] || [lindex $candidate 3] ne [lindex $element 3]
          || [string match $first_stage [[lindex $candidate 0] getName]]} continue
      if {$best eq "" || abs($index - $from) < abs($best - $from)} {
        set best $index
      }
    }
    if {$best eq ""} {
      stitch_error "no flop of [lindex $element 3] in chain $chain to follow [[lindex $element 0] getName]"
    }
    set elements [linsert $elements $best $element]
  }

  # Scan input port through a buffer
  set port_net [$in_term getNet]
  if {$port_net eq "NULL"} {
    set port_net [new_net "scan_in\[$chain\]"]
    $in_term connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    disconnect $iterm
  }
  set first [lindex $elements 0 0]
  set vt [lindex [regexp -inline {_ASAP7_75t_\w+$} [[$first getMaster] getName]] 0]
  if {$vt eq ""} {
    set vt _ASAP7_75t_R
  }
  set buffer [odb::dbInst_create $block [find_master BUFx2$vt] "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $port_net
  set previous [new_net "scan_chain${chain}_in"]
  [$buffer findITerm Y] connect $previous
  set box [$in_term getBBox]
  place_at $buffer [expr {([$box xMin] + [$box xMax]) / 2}] $strip_bottom
  set previous_domain [lindex $elements 0 3]
  set previous_clock ""

  set link 0
  set count 0
  foreach element $elements {
    lassign $element inst input output domain

    # Lockup latch where the chain changes clock: it holds the launching
    # flop's bit through the low phase of the launching clock
    if {$domain ne $previous_domain} {
      set latch [odb::dbInst_create $block [find_master DLLx1$vt] "scan_lockup_${chain}_$latches"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $previous_clock
      set previous [new_net "scan_chain${chain}_lockup_$latches"]
      [$latch findITerm Q] connect $previous
      place_at $latch {*}[$previous_inst getLocation]
      puts $order "chain $chain lockup [$latch getName]"
      incr latches
    }

    [$inst findITerm $input] connect $previous
    set out_iterm [$inst findITerm $output]
    set previous [$out_iterm getNet]
    if {$previous eq "NULL"} {
      set previous [new_net "scan_chain${chain}_link_$link"]
      $out_iterm connect $previous
      incr link
    }
    set previous_domain $domain
    set previous_inst $inst
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set previous_clock [[$inst findITerm CLK] getNet]
      set vt [lindex [regexp -inline {_ASAP7_75t_\w+$} [[$inst getMaster] getName]] 0]
      incr count
    } else {
      set previous_clock [[$inst findITerm clk_dsp] getNet]
    }
    puts $order "chain $chain [$inst getName] $domain"
  }

  # Scan output port through a buffer, in place of its tie-off
  set port_net [$out_term getNet]
  if {$port_net ne "NULL"} {
    $out_term disconnect
    drop_if_unread $port_net
  }
  set buffer [odb::dbInst_create $block [find_master BUFx2$vt] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  set port_net [new_net "scan_out\[$chain\]"]
  [$buffer findITerm Y] connect $port_net
  $out_term connect $port_net
  set box [$out_term getBBox]
  place_at $buffer [expr {([$box xMin] + [$box xMax]) / 2}] $strip_bottom

  puts $report "chain $chain: $count top flops, $lanes tiles"
}
puts $report "lockup latches: $latches"
close $report
close $order
puts "top scan stitch: [llength $flops] top flops and $lanes tiles in $chain_count chains, $latches lockup latches"
