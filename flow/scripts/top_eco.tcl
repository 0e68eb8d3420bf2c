# One timing ECO round on the routed top, with sign-off's parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set_propagated_clock [all_clocks]

# Sign-off extracts the layout as it stands before this round (run.sh). The
# flow's own SPEF gave setup 35 ps better than sign-off found. Sign-off's
# names use '|' as the divider.
foreach {corner file} {slow SS fast FF} {
  set spef $::env(RXEQ_ECO_SPEF_DIR)/$file.spef
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
puts "top ECO: before the round"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set block [ord::get_db_block]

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

# Their nets lose their wires and are routed again
foreach inst $changed {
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
