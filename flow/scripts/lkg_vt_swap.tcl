# Leakage recovery by Vt swap on a routed database, for the tile and top stages

# Higher flavours to try for each flavour, the one with least leakage first
set ::lkg_higher {SL {R L} L {R}}

# Liberty's 320 ps transition limit, less the tenth that the ECOs keep spare
set ::lkg_max_slew 288.0

# Slack is compared in seconds, and a change below this counts as none
set ::lkg_epsilon 1e-14

proc lkg_footprint {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set layer_name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
        lappend boxes [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [$mterm getIoType] [lsort $boxes]]
  }
  set blocked {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend blocked [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  list [$master getWidth] [$master getHeight] [lsort $pins] [lsort $blocked]
}

# Sign-off's parasitics, one file for each corner. Sign-off takes escaped
# slashes out of the names before it extracts, and may write another path
# divider, so the session does the same while it reads them. lkg_names_back
# puts the names as they were before the database is written.
proc lkg_read_parasitics {folder} {
  if {![info exists ::lkg_renamed]} {
    set ::lkg_renamed {}
    set block [ord::get_db_block]
    foreach object [concat [$block getInsts] [$block getNets]] {
      set name [$object getName]
      if {[regsub -all {\\/} $name / plain]} {
        lappend ::lkg_renamed [list $object $name]
        $object rename $plain
      }
    }
    puts "lkg: [llength $::lkg_renamed] names with escaped slashes read plain"
  }
  foreach {corner file_name} [list slow $folder/SS.spef fast $folder/FF.spef] {
    if {![file readable $file_name]} {
      error "lkg: no sign-off parasitics $file_name"
    }
    set stream [open $file_name]
    set divider /
    while {[gets $stream line] >= 0} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $stream
    sta::set_path_divider $divider
    read_spef -corner $corner $file_name
    sta::set_path_divider /
  }
  report_parasitic_annotation
}

proc lkg_names_back {} {
  foreach entry $::lkg_renamed {
    lassign $entry object name
    $object rename $name
  }
}

proc lkg_flavour {cell_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell_name -> flavour]} {
    return $flavour
  }
  return other
}

proc lkg_vt_counts {} {
  set counts {R 0 L 0 SL 0 other 0}
  foreach inst [sta::network_leaf_instances] {
    set name [get_property $inst ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    dict incr counts [lkg_flavour $name]
  }
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] + [dict get $counts other]}]
  set line "cells $total"
  foreach flavour {R L SL} {
    append line [format "  %s %d (%.1f%%)" $flavour [dict get $counts $flavour] \
      [expr {100.0 * [dict get $counts $flavour] / max($total, 1)}]]
  }
  return $line
}

# Total negative slack of setup and hold over both corners, in seconds, with
# the margins already in the uncertainty
proc lkg_state {} {
  list [sta::total_negative_slack_cmd max] [sta::total_negative_slack_cmd min]
}

# Worst slack in ps through any pin but a clock pin, so that a register's
# own setup and hold checks count as well as the paths it launches
proc lkg_pin_slacks {inst} {
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock] || [get_property $pin clocks] ne ""} continue
    set pin_setup [get_property $pin slack_max]
    set pin_hold [get_property $pin slack_min]
    if {[string is double -strict $pin_setup]} {
      set setup [expr {min($setup, $pin_setup)}]
    }
    if {[string is double -strict $pin_hold]} {
      set hold [expr {min($hold, $pin_hold)}]
    }
  }
  list $setup $hold
}

proc lkg_output_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "output"} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    set net [get_nets -quiet -of_objects $pin]
    # An unconnected output gives "NULL", which get_pins would look up by name
    if {$net in {"" NULL}} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
  }
  return $worst
}

proc lkg_drives_nothing {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "output"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > 1} {
      return 0
    }
  }
  return 1
}

# Cells that may change: kit cells below RVT that are not in the clock network.
# A register or latch is a sink of the tree and may change, since its clock
# pin load moves by about 3%; a cell that drives a clock or takes one on any
# other pin is part of the tree and stays as it is.
proc lkg_candidates {} {
  set masters {}
  set result {}
  set kept_tree 0
  foreach inst [sta::network_leaf_instances] {
    set name [get_property $inst ref_name]
    if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} $name -> base flavour]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} continue
    set db_inst [sta::sta_to_db_inst $inst]
    if {[$db_inst isDoNotTouch] || [[$db_inst getMaster] getType] ne "CORE"} continue

    set on_tree 0
    set register 0
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin clocks] eq ""} continue
      if {[get_property $pin direction] eq "output" || ![get_property $pin is_register_clock]} {
        set on_tree 1
      } else {
        set register 1
      }
    }
    # The tree builder's dummy loads drive nothing, so like registers they
    # only load a clock net, and they may change on the same terms
    if {$on_tree && [lkg_drives_nothing $inst]} {
      set on_tree 0
      set register 1
    }
    if {$on_tree} {
      incr kept_tree
      continue
    }

    set targets {}
    foreach higher [dict get $::lkg_higher $flavour] {
      set target ${base}_ASAP7_75t_$higher
      if {![dict exists $masters $target]} {
        set old_master [[ord::get_db] findMaster $name]
        set new_master [[ord::get_db] findMaster $target]
        dict set masters $target [expr {$new_master ne "NULL"
          && [llength [get_lib_cells -quiet */$target]] > 0
          && [lkg_footprint $old_master] eq [lkg_footprint $new_master]}]
      }
      if {[dict get $masters $target]} {
        lappend targets $target
      }
    }
    if {[llength $targets] > 0} {
      lappend result [list $inst $name $targets $register]
    }
  }
  dict for {target same} $masters {
    if {!$same} {
      puts "lkg: $target is missing or has another footprint, not used"
    }
  }
  puts "lkg: [llength $result] candidates, $kept_tree clock tree cells kept"
  return $result
}

# Cells that can move an endpoint under its margin: its whole fan-in cone,
# since the timer carries the worst slew of any input to a cell's output, and
# every cell that loads a net of the cone. Margins are in the uncertainty, so
# these are the endpoints with negative slack.
proc lkg_near_failing {} {
  set endpoints {}
  foreach min_max {max min} {
    foreach path [find_timing_paths -path_delay $min_max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
      lappend endpoints [get_property $path endpoint]
    }
  }
  set found {}
  if {[llength $endpoints] == 0} {
    return $found
  }
  foreach cell [get_fanin -to $endpoints -flat -only_cells] {
    dict set found [get_full_name $cell] 1
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction==output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} continue
      foreach load [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction==input"]] {
        dict set found [get_full_name $load] 1
      }
    }
  }
  return $found
}

proc lkg_swap {inst target} {
  replace_cell $inst $target
}

# A swap stands if no endpoint falls below its margin or further below it,
# and the new cell's output slew stays under the limit or no worse than it was
proc lkg_try {inst name target} {
  set slew_before [lkg_output_slew $inst]
  lkg_swap $inst $target
  lassign [lkg_state] setup hold
  set slew [lkg_output_slew $inst]
  if {$setup >= $::lkg_tns_setup - $::lkg_epsilon && $hold >= $::lkg_tns_hold - $::lkg_epsilon
      && ($slew <= $::lkg_max_slew || $slew <= $slew_before)} {
    set ::lkg_tns_setup $setup
    set ::lkg_tns_hold $hold
    return 1
  }
  lkg_swap $inst $name
  return 0
}

# The written SDC gives each clock's uncertainty as a plain value. The margins
# are added to it for the swaps, so that a negative slack means a path under
# its margin, and taken off again before anything is written.
proc lkg_uncertainty {sdc_file setup_margin hold_margin} {
  set stream [open $sdc_file]
  set applied 0
  while {[gets $stream line] >= 0} {
    if {![string match set_clock_uncertainty* $line]} continue
    if {![regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> kind value clock]} {
      close $stream
      error "lkg: cannot read this uncertainty: $line"
    }
    set extra [expr {$kind eq "setup" ? $setup_margin : $hold_margin}]
    set_clock_uncertainty -$kind [expr {$value + $extra}] [get_clocks $clock]
    incr applied
  }
  close $stream
  if {$applied == 0} {
    error "lkg: no clock uncertainty in $sdc_file"
  }
}

proc lkg_report {label} {
  puts "lkg $label: [lkg_vt_counts]"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "lkg $label: endpoints failing setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set registers [all_registers -clock_pins]
  set late 0.0
  set early 0.0
  foreach pin $registers {
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  set count [llength $registers]
  puts [format "lkg %s: mean clock arrival at %d register pins, late %.2f ps, early %.2f ps" \
    $label $count [expr {$late / $count}] [expr {$early / $count}]]
}

# Swaps in rounds. A bulk round swaps every candidate with more spare slack
# than the threshold and then takes back those under their margin until no
# endpoint is worse than at the start. The last round tries each remaining
# candidate alone, most slack first.
proc lkg_recover {sdc_file setup_margin hold_margin bulk_thresholds} {
  lkg_uncertainty $sdc_file $setup_margin $hold_margin
  lassign [lkg_state] ::lkg_tns_setup ::lkg_tns_hold
  set start_setup $::lkg_tns_setup
  set start_hold $::lkg_tns_hold
  puts [format "lkg: against the margins (setup %s ps, hold %s ps), total negative slack %.1f ps setup, %.1f ps hold" \
    $setup_margin $hold_margin [expr {$start_setup * 1e12}] [expr {$start_hold * 1e12}]]

  set swapped {}
  set remaining [lkg_candidates]
  set round 0

  # Bulk rounds leave out registers, whose clock pins load the tree and so
  # move every path a little, and cells that can reach an endpoint already
  # under its margin. Both are tried one at a time in the last round. Slacks
  # are read for the whole list before anything changes, since a read after
  # each swap would time the design again every time. After a bulk swap, the
  # swapped cells that can reach an endpoint under its margin go back, until
  # no endpoint is worse.
  foreach threshold $bulk_thresholds {
    incr round
    set protected [lkg_near_failing]
    set bulk {}
    set rest {}
    foreach candidate $remaining {
      lassign $candidate inst name targets register
      lassign [lkg_pin_slacks $inst] setup hold
      if {!$register && ![dict exists $protected [get_full_name $inst]] && $setup >= $threshold && $hold >= 0.0} {
        lappend bulk $candidate
      } else {
        lappend rest $candidate
      }
    }
    foreach candidate $bulk {
      lassign $candidate inst name targets
      lkg_swap $inst [lindex $targets 0]
    }
    set returned 0
    for {set pass 0} {$pass < 4} {incr pass} {
      lassign [lkg_state] setup hold
      puts [format "lkg round %d, pass %d: total negative slack %.2f ps setup, %.2f ps hold" \
        $round $pass [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
      if {$setup >= $::lkg_tns_setup - $::lkg_epsilon && $hold >= $::lkg_tns_hold - $::lkg_epsilon} break
      set culprits [lkg_near_failing]
      set back {}
      set still {}
      foreach candidate $bulk {
        lassign $candidate inst name targets
        if {[dict exists $culprits [get_full_name $inst]] || [lkg_output_slew $inst] > $::lkg_max_slew} {
          lappend back $candidate
        } else {
          lappend still $candidate
        }
      }
      foreach candidate $back {
        lassign $candidate inst name targets
        lkg_swap $inst $name
        lappend rest $candidate
      }
      incr returned [llength $back]
      set bulk $still
    }
    lassign [lkg_state] setup hold
    if {$setup < $::lkg_tns_setup - $::lkg_epsilon || $hold < $::lkg_tns_hold - $::lkg_epsilon} {
      # Four passes left some endpoint worse, so the whole round goes back
      foreach candidate $bulk {
        lassign $candidate inst name targets
        lkg_swap $inst $name
        lappend rest $candidate
      }
      puts "lkg round $round (bulk over $threshold ps): taken back whole"
      set bulk {}
    } else {
      set ::lkg_tns_setup $setup
      set ::lkg_tns_hold $hold
      puts "lkg round $round (bulk over $threshold ps): [llength $bulk] swapped, $returned taken back"
    }
    foreach candidate $bulk {
      lassign $candidate inst name targets
      lappend swapped [list $inst $name [lindex $targets 0]]
    }
    set remaining $rest
  }

  # One at a time, most slack first. A stale slack only overstates the room
  # left, so a candidate already under its margin is skipped without a try.
  incr round
  set ordered {}
  foreach candidate $remaining {
    lassign $candidate inst name targets
    lassign [lkg_pin_slacks $inst] setup hold
    if {$setup > 1.0} {
      lappend ordered [list $setup {*}$candidate]
    }
  }
  set ordered [lsort -real -decreasing -index 0 $ordered]
  set tried 0
  set kept 0
  set started [clock seconds]
  foreach entry $ordered {
    lassign $entry slack inst name targets register
    incr tried
    foreach target $targets {
      if {[lkg_try $inst $name $target]} {
        lappend swapped [list $inst $name $target]
        incr kept
        break
      }
    }
    if {$tried % 500 == 0} {
      puts "lkg round $round: $tried of [llength $ordered] tried, $kept swapped, [expr {[clock seconds] - $started}] s"
    }
  }
  puts "lkg round $round (one at a time): $tried tried, $kept swapped, [expr {[llength $remaining] - [llength $ordered]}] without room"

  lassign [lkg_state] setup hold
  if {$setup < $start_setup - $::lkg_epsilon || $hold < $start_hold - $::lkg_epsilon} {
    error "lkg: endpoints are worse than at the start after the swaps"
  }
  return $swapped
}

proc lkg_write_swaps {swapped file_name} {
  set stream [open $file_name w]
  puts $stream "instance\tfrom\tto"
  foreach swap $swapped {
    lassign $swap inst name target
    puts $stream "[get_full_name $inst]\t$name\t$target"
  }
  close $stream
}

# Routed signal nets and their wire entries, to show that no routing changed
proc lkg_wiring {} {
  set nets 0
  set entries 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr nets
      incr entries [$wire length]
    }
  }
  list $nets $entries
}
