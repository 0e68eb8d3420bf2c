# One timing ECO round on the routed top, with sign-off's parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set_propagated_clock [all_clocks]

# Sign-off extracts the layout as it stands before this round (run.sh). The
# flow's own SPEF gave setup 35 ps better than sign-off found.
#
# Sign-off's SPEF divides with '|' and keeps every '/' as part of a name. Here
# a module's cells keep their path (u_search/...), but a name that a tool made
# from a net's name (clknet_leaf_0_u_search/clk_engine) holds an escaped '/'.
# Read as it is, the search engine's clock tree went without parasitics and
# came 60 ps early, so the names are rewritten to match first.
foreach {corner file} {slow SS fast FF} {
  set source $::env(RXEQ_ECO_SPEF_DIR)/$file.spef
  if {[lindex [exec grep -m1 {^\*DIVIDER} $source] 1] ne "|"} {
    error "top ECO: $source does not divide names with '|'"
  }
  set spef $::env(RESULTS_DIR)/6_0_eco_$file.spef
  exec sed -E -e {s#^\*DIVIDER \|#*DIVIDER /#} \
    -e {/^\*NAME_MAP/,/^\*D_NET/ { /^\*[0-9]+ u_[A-Za-z0-9_]+\//! { /^\*[0-9]+ / { s#\\/#/#g; s#/#\\/#g } } }} \
    $source > $spef
  read_spef -corner $corner $spef
}

# Every driver that has a load must have its wires
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name] || [string match clkload* $name]} continue
  error "top ECO: no parasitics for $name"
}
puts "top ECO: before the round"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set block [ord::get_db_block]

# With sign-off's parasitics this session's slack is sign-off's, so a layout
# that meets both is left as it is. The margins below only cover the reroute
# of what a round changes.
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
  puts "top ECO: 0 cells added or resized, setup and hold met"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
  exit
}

# Timing repair
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
# The routed parasitics put about a hundred search engine pins over the
# 320 ps slew limit at SS. Repair leaves a tenth of the limit spare.
repair_design -slew_margin 10 -verbose

set ::env(SETUP_SLACK_MARGIN) 5
repair_timing_helper -setup
repair_timing_helper -hold
puts "top ECO: after repair, before routing"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# New and resized cells move, every other cell stays locked
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "top ECO: [llength $changed] cells added or resized"
set signal_nets {}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isFixed]} {
    $inst setPlacementStatus PLACED
  }
}

# Their nets lose their wires and are routed again, and so do the nets of
# the cells beside them. A neighbour's pin that a new cell crowds keeps its
# old access in its wire, and detailed route then stopped with DRT-1231 (no
# access point) on the scan enable of a flop beside a hold buffer. The north
# band is left out: its rows lie between the tiles and the lane pins, global
# route stopped on congestion there (GRT-0232) with its neighbours' wires
# taken out too, and hold buffers in the band routed clean without it.
set strip_top 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
  }
}
set rows {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMax] <= $strip_top} {
    dict lappend rows [$box yMin] $inst
  }
}
set reach [ord::microns_to_dbu 0.3]
set near {}
foreach inst $changed {
  set box [$inst getBBox]
  if {[$box yMax] > $strip_top} continue
  foreach y [list [$box yMin] [expr {[$box yMin] - [$box getDY]}] [expr {[$box yMin] + [$box getDY]}]] {
    if {![dict exists $rows $y]} continue
    foreach other [dict get $rows $y] {
      set other_box [$other getBBox]
      if {[$other_box xMax] + $reach >= [$box xMin] && [$other_box xMin] - $reach <= [$box xMax]} {
        dict set near [$other getName] $other
      }
    }
  }
}
foreach inst [concat $changed [dict values $near]] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set signal_nets [$net getName] $net
    }
  }
}
puts "top ECO: [dict size $signal_nets] nets rerouted"
dict for {name net} $signal_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if {[llength $changed]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
