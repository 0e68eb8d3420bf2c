# Tile views for the top, one corner a session
#
# Run as: openroad -no_init -exit flow/scripts/top_tile_abstract.tcl with
# TILE_ODB (the tile's database), ABSTRACT_CORNER (SS, TT or FF), ABSTRACT_DIR
# and PLATFORM_DIR set; TILE_SPEF is read when given.

set corner $::env(ABSTRACT_CORNER)
set out_dir $::env(ABSTRACT_DIR)
file mkdir $out_dir

# Liberty of every Vt flavour at this corner
suppress_message STA 1212
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set libraries [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_${corner}_nldm_*]
foreach library [lsort $libraries] {
  read_liberty $library
}

read_db $::env(TILE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The clock only. A driving cell on clk_dsp would be counted into every arc
# of the model (about 25 ps), so the tile's ports get no drivers, loads or
# delays here and the top supplies its own.
create_clock -name clk_dsp -period 1241.2 [get_ports clk_dsp]

# A tile from before the tree is timed with an ideal clock.
set stage 0
regexp {^([0-9])_} [file tail $::env(TILE_ODB)] -> stage
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

if {[info exists ::env(TILE_SPEF)] && $::env(TILE_SPEF) ne ""} {
  read_spef $::env(TILE_SPEF)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name rxeq_tile_$corner -cell_name rxeq_tile \
  $out_dir/rxeq_tile_$corner.lib

# One LEF serves every corner.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/rxeq_tile.lef
}
