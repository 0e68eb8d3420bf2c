# Synthesis maps RVT and LVT only; SLVT stays loaded for timing repair later
set ::env(DONT_USE_CELLS) "$::env(DONT_USE_CELLS) *_ASAP7_75t_SL"
source $::env(SCRIPTS_DIR)/synth.tcl
