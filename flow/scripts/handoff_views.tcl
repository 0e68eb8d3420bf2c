# Hand-off timing model of a recovered level at one corner, and its LEF at SS
#
#   HANDOFF_CORNER=SS|TT|FF HANDOFF_DIR=... HANDOFF_PARASITICS=... HANDOFF_CLOCKS=...
#   [HANDOFF_TILE_LIB=.../rxeq_tile_CORNER.lib]
#
# With several corners loaded, every model gets the slow clock-to-output, so
# each corner has a session of its own. The clocks file gives the clocks alone:
# a driving cell on a clock port would be counted into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source [file dirname [info script]]/handoff_read.tcl

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set cell $::env(DESIGN_NAME)
file mkdir $out

handoff_read $corner
read_sdc $::env(HANDOFF_CLOCKS)

write_timing_model -library_name ${cell}_$corner -cell_name $cell $out/${cell}_$corner.lib
report_clock_min_period
report_clock_skew -digits 1

if {$corner eq "SS"} {
  # The top's grid has no supply pins of its own, since it is fed at bumps.
  # The abstract gets one on each M9 strap, in this session only, so that the
  # chip sees where to connect.
  set block [ord::get_db_block]
  foreach {net_name kind} {VDD POWER VSS GROUND} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set term [odb::dbBTerm_create $net $net_name]
    $term setSigType $kind
    $term setIoType INOUT
    set straps 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
        incr straps
      }
    }
    puts "handoff: $net_name pin on $straps M9 straps, in the abstract only"
  }
  write_abstract_lef -bloat_occupied_layers $out/$cell.lef
}
