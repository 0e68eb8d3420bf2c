# One corner of a recovered level: kit Liberty, the tile's model at the top,
# the routed database and sign-off's parasitics of it

proc handoff_read {corner} {
  set lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
  suppress_message STA 1212
  foreach library $::env([dict get $lists $corner]) {
    read_liberty $library
  }
  if {[env_var_exists_and_non_empty HANDOFF_TILE_LIB]} {
    read_liberty [string map [list CORNER $corner] $::env(HANDOFF_TILE_LIB)]
  }
  read_db $::env(RESULTS_DIR)/6_final.odb

  # Sign-off reads names with escaped slashes plain and may write another
  # path divider, so the session does the same. Nothing here is written back.
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
    }
  }
  set spef $::env(HANDOFF_PARASITICS)/$corner.spef
  set stream [open $spef]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $stream
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  set_propagated_clock [all_clocks]
}
