# RXEQ lane tile, for its timing models at the top, in ps
#
# Only the clock is given. A driving cell or port delay here would be counted
# into every arc of the model (about 25 ps on clk_dsp), and the top supplies
# its own drivers, loads, uncertainty and derates.
create_clock -name clk_dsp -period 1241.2 [get_ports clk_dsp]
set_propagated_clock [all_clocks]
