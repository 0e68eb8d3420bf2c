# Leakage recovery on the closed tile: Vt swaps only, placement and routing kept
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_lkg.odb 6_0_lkg.sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/lkg_vt_swap.tcl

# The port budgets count from the mean register arrival on sign-off's
# parasitics, as sign-off measures it. The SDC sets loads, so the parasitics
# are read again after it.
lkg_read_parasitics $::env(RXEQ_LKG_PARASITICS)
set ::clock_tree_built 1
read_sdc $::env(RXEQ_TILE_SDC)
lkg_read_parasitics $::env(RXEQ_LKG_PARASITICS)
set sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $sdc

lkg_report before
set wiring [lkg_wiring]

# The tile closed with no setup margin and the flow's hold margin
set setup_margin [expr {[env_var_exists_and_non_empty SETUP_SLACK_MARGIN] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set hold_margin $::env(HOLD_SLACK_MARGIN)
set swapped [lkg_recover $sdc $setup_margin $hold_margin {600 300 150 80 40}]
lkg_write_swaps $swapped $::env(REPORTS_DIR)/6_lkg_swaps.tsv
puts "lkg: [llength $swapped] cells swapped"

# Margins off, for the record
lkg_uncertainty $sdc 0 0
lkg_report after
if {[lkg_wiring] ne $wiring} {
  error "lkg: the signal wiring changed"
}
puts "lkg: wiring unchanged, [lindex $wiring 0] routed signal nets, [lindex $wiring 1] wire entries"
check_placement

lkg_names_back
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $sdc $::env(RESULTS_DIR)/6_final.sdc
