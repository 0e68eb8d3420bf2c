# RXEQ lane tile constraints, in ps and fF. A mode file that sets rxeq_mode is
# read ahead of this one; the flow reads this file alone.
source /opt/signoff/sdc.tcl
set mode [expr {[info exists ::rxeq_mode] ? $::rxeq_mode : "flow"}]

# DSP clock
set dsp_period [expr {$mode eq "shift" ? 10000.0 : 1241.2}]
create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
set_clock_uncertainty -setup 35 [get_clocks clk_dsp]
set_clock_uncertainty -hold 8 [get_clocks clk_dsp]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Neighbour drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk_dsp]

# North edge: ADC words in, decisions and phase code out
set_input_delay {*}$outside -max 475 [get_ports adc_data*]
set_input_delay {*}$outside -min 0 [get_ports adc_data*]
set_output_delay {*}$outside -max 480 [get_ports dec_data*]
set_output_delay {*}$outside -min 0 [get_ports dec_data*]
set_output_delay {*}$outside -max 605 [get_ports pi_code*]
set_output_delay {*}$outside -min 0 [get_ports pi_code*]

# South edge: reset, register bus and snoop word
set strip_budget [expr {0.4 * $dsp_period}]
set strip_inputs [get_ports {rst_n reg_req reg_we reg_addr* reg_wdata*}]
set strip_outputs [get_ports {reg_ack reg_rdata* snp_data*}]
set_input_delay {*}$outside -max $strip_budget $strip_inputs
set_input_delay {*}$outside -min 0 $strip_inputs
set_output_delay {*}$outside -max $strip_budget $strip_outputs
set_output_delay {*}$outside -min 0 $strip_outputs

# South edge: scan chains. Sign-off times every port in every mode, so outside
# shift, where they carry nothing, the scan ports keep a tenth of the period.
# The strip budget would leave scan_out 90 ps after its lockup latch opens at
# the falling edge.
set scan_budget [expr {($mode eq "shift" ? 0.4 : 0.1) * $dsp_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
