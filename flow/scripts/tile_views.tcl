# Hand-off views of the routed tile, one corner a session
#
#   VIEW_CORNER=SS|TT|FF VIEW_DIR=... VIEW_SDC=... flow/rxeq_tile/run.sh views
#
# With several corners loaded, every model gets the slow clock-to-output, so
# each corner is written in a session of its own.

source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Every Vt flavour at this corner
suppress_message STA 1212
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach library [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_${corner}_nldm_*]] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Parasitics from the routed wires. The technology LEF gives the cuts no
# resistance, so they take the platform's via figures first. Extraction alone
# leaves the timer without wires, and the views written so had 119 ps of
# register insertion at SS where the wires give 167 ps, so the SPEF is read
# back.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $view_dir/rxeq_tile.spef
read_spef $view_dir/rxeq_tile.spef
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name rxeq_tile_$corner -cell_name rxeq_tile $view_dir/rxeq_tile_$corner.lib

# Mean clock arrival at the registers, from the clock pin. The top balances
# its own flops to it (top_cts_repair.tcl).
set clock_pins [all_registers -clock_pins]
set total 0.0
foreach pin $clock_pins {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set stream [open $view_dir/rxeq_tile_clock_$corner.txt w]
puts $stream [format "mean_register_arrival_ps %.1f registers %d" \
  [expr {$total / [llength $clock_pins]}] [llength $clock_pins]]
close $stream
report_clock_min_period
report_clock_skew -digits 1

# Corner-free views, written once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/rxeq_tile.lef
  write_verilog -remove_cells [find_physical_only_masters] $view_dir/rxeq_tile.v
}
