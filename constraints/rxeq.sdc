# RXEQ top constraints, in ps and fF
source /opt/signoff/sdc.tcl

# A mode file sets rxeq_mode first. The flow reads this file alone, which
# gives functional timing with scan_en left free, so that shift paths get
# hold repair too.
if {![info exists ::rxeq_mode]} {
  set ::rxeq_mode func
}
set shift [expr {$::rxeq_mode eq "shift"}]

# DSP clock
set dsp_period [expr {$shift ? 10000.0 : 1241.2}]
create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
set_clock_uncertainty -setup 35 [get_clocks clk_dsp]
set_clock_uncertainty -hold 8 [get_clocks clk_dsp]

# Management clock
set mgmt_period [expr {$shift ? 10000.0 : 5000.0}]
create_clock -name clk_mgmt -period $mgmt_period [get_ports clk_mgmt]
set_clock_uncertainty -setup 150 [get_clocks clk_mgmt]
set_clock_uncertainty -hold 8 [get_clocks clk_mgmt]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Neighbour drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set dsp_outside [at_mean_arrival clk_dsp]
set mgmt_outside [at_mean_arrival clk_mgmt]

# North edge: ADC words in, decisions and phase codes out
set_input_delay {*}$dsp_outside -max 435 [get_ports adc_data*]
set_input_delay {*}$dsp_outside -min 0 [get_ports adc_data*]
set_output_delay {*}$dsp_outside -max 435 [get_ports dec_data*]
set_output_delay {*}$dsp_outside -min 0 [get_ports dec_data*]
set_output_delay {*}$dsp_outside -max 560 [get_ports pi_code*]
set_output_delay {*}$dsp_outside -min 0 [get_ports pi_code*]

# Configuration streams
set cfg_inputs [get_ports {cfg_in_data* cfg_in_valid cfg_in_last cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid cfg_out_last}]
set_input_delay {*}$mgmt_outside -max 2500 $cfg_inputs
set_input_delay {*}$mgmt_outside -min 0 $cfg_inputs
set_output_delay {*}$mgmt_outside -max 2500 $cfg_outputs
set_output_delay {*}$mgmt_outside -min 0 $cfg_outputs

# Scan chains
set scan_budget [expr {0.4 * $dsp_period}]
set_input_delay {*}$dsp_outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$dsp_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$dsp_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$dsp_outside -min 0 [get_ports scan_out*]

# Reset
# rst_n is asynchronous and enters each domain through a two-flop
# synchronizer. One DSP period bounds its wire to every synchronizer, so that
# a release reaches all of them within a cycle of each other.
set_max_delay 1241.2 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizers' first stages absorb any hold miss on rst_n.
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk_mgmt and clk_dsp
if {!$shift} {
  # Each crossing is a two-flop synchronizer, or data that its qualifier holds
  # stable until a synchronizer has passed the qualifier. One DSP period bounds
  # the data so that it settles before the synchronized qualifier is seen on
  # either side.
  set_max_delay 1241.2 -ignore_clock_latency -from [get_clocks clk_mgmt] -to [get_clocks clk_dsp]
  set_max_delay 1241.2 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_mgmt]
  # Hold is not checked across the asynchronous boundary: the synchronizers
  # and the held data tolerate any early change.
  set_false_path -hold -from [get_clocks clk_mgmt] -to [get_clocks clk_dsp]
  set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_mgmt]
}
