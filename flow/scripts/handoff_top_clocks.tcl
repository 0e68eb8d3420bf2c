# Clocks of the top alone, in ps, for its timing models. A driving cell or
# port delay here would be counted into every arc of the model.
create_clock -name clk_dsp -period 1241.2 [get_ports clk_dsp]
create_clock -name clk_mgmt -period 5000.0 [get_ports clk_mgmt]
set_propagated_clock [all_clocks]
