# Search engine ECO, repair rounds on its routed top (flow/rxeq/drop_eco.sh)
#
#   DROP_REPAIR_STEP=check|route DROP_REPAIR_NETS=<file> DROP_REPAIR_REFERENCE=<1.1 top's 6_final.odb>
#
# The ECO's route holds every wire that it does not route as FIXED, and the
# router does not report every marker between a FIXED wire and a routed one.
# The router keeps the design that its first command in a session loads, so
# the check and each route run in sessions of their own, on 6_1_fill.odb:
#
# check: the nets that the ECO changed are those whose wires differ from the
#   1.1 top's, or that it lacks. The router's checker runs over the region of
#   their pins, 10 um around, with every wire as it is in the database; each
#   marker that names a changed net adds the nets that it names to
#   DROP_REPAIR_NETS (empty when there is none). A trunk net in such a marker
#   stops the repair.
# route: the wires of the nets in DROP_REPAIR_NETS are destroyed and routed
#   again, every other wire held FIXED through the route and put back code
#   for code after it (trunk_wires.tcl), and 6_1_fill.odb is written again.
#   Markers that the route leaves are the next check's to find.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] trunk_wires.tcl]
load_design 6_1_fill.odb 6_1_fill.sdc
set_thread_count $::env(DROP_ECO_THREADS)

set block [ord::get_db_block]
set step $::env(DROP_REPAIR_STEP)
set list_file $::env(DROP_REPAIR_NETS)

proc drop_repair_fail {message} {
  error "drop repair: $message"
}

# Whether any of the names is among the others
proc drop_repair_any {names others} {
  foreach name $names {
    if {$name in $others} {
      return 1
    }
  }
  return 0
}

set trunk [trunk_wires_nets $block clk_dsp_trunk]

if {$step eq "check"} {
  set reference_db [odb::dbDatabase_create]
  odb::read_db $reference_db $::env(DROP_REPAIR_REFERENCE)
  set reference [[$reference_db getChip] getBlock]
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set old [$reference findNet [$net getName]]
    if {$old eq "NULL" || [$old getWire] eq "NULL" ||
        [trunk_wires_decode [$old getWire]] ne [trunk_wires_decode [$net getWire]]} {
      lappend changed [$net getName]
    }
  }
  if {![llength $changed]} {
    drop_repair_fail "no net differs from the 1.1 top"
  }
  foreach name $trunk {
    if {$name in $changed} {
      drop_repair_fail "trunk net $name differs from the 1.1 top"
    }
  }
  set x0 {}
  foreach name $changed {
    foreach iterm [[$block findNet $name] getITerms] {
      set box [[$iterm getInst] getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      }
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  set margin [ord::microns_to_dbu 10.0]
  set die [$block getDieArea]
  set region [list [expr {max([$die xMin], $x0 - $margin)}] [expr {max([$die yMin], $y0 - $margin)}] \
    [expr {min([$die xMax], $x1 + $margin)}] [expr {min([$die yMax], $y1 + $margin)}]]
  set report [file rootname $list_file].rpt
  file delete $report
  drt::check_drc -box $region -output_file $report -marker_name drop_repair
  if {![file exists $report]} {
    drop_repair_fail "the router's check wrote no report ($report)"
  }
  puts "drop repair: [llength $changed] nets differ from the 1.1 top; the router's check over\
    [join [lmap v $region {ord::dbu_to_microns $v}] { }] um"
  set markers {}
  set sources {}
  set type {}
  set stream [open $report]
  foreach line [concat [split [read $stream] \n] [list "violation type: end"]] {
    if {[regexp {^violation type: (.*)$} $line -> next]} {
      if {[drop_repair_any $sources $changed]} {
        lappend markers [list $type $sources]
      }
      set type $next
      set sources {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> names]} {
      foreach source [split [string trim $names]] {
        if {[string match net:* $source]} {
          lappend sources [string range $source 4 end]
        }
      }
    }
  }
  close $stream
  set again {}
  foreach marker $markers {
    lassign $marker type names
    puts "drop repair: $type between [join $names { and }]"
    foreach name $names {
      if {$name in $trunk} {
        drop_repair_fail "a marker names trunk net $name"
      }
      if {$name ni $again} {
        lappend again $name
      }
    }
  }
  set stream [open $list_file w]
  puts -nonewline $stream [join $again \n]
  close $stream
  puts "drop repair: [llength $markers] markers name a changed net, [llength $again] nets to route again"
  exit 0
}

if {$step ne "route"} {
  drop_repair_fail "DROP_REPAIR_STEP is check or route, not $step"
}
set again [split [string trim [read [open $list_file]]] \n]
if {![llength $again]} {
  drop_repair_fail "no net to route again in $list_file"
}
global_route -start_incremental
foreach name $again {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    drop_repair_fail "no net $name"
  }
  if {$name in $trunk} {
    drop_repair_fail "trunk net $name is to be routed again"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "drop repair: net $name routed again"
}
global_route -end_incremental
set held_names {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  lappend held_names [$net getName]
}
set held [trunk_wires_hold $block $held_names]
puts "drop repair: [llength $held_names] nets held with FIXED wires"
set drc_report [file rootname $list_file]_route.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
trunk_wires_release $block $held
puts "drop repair: the [llength $held_names] held nets' wires are as they were"
# The router's own markers go to the next check, which names their nets
if {![file exists $drc_report]} {
  drop_repair_fail "the detailed route wrote no report ($drc_report)"
}
set stream [open $drc_report]
set left [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "drop repair: the route left $left markers of its own"
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
