# RXEQ top level: the specification's limits for the block as a whole.

kind = "block"
kit = "asap7"

# Ceiling on the top's own synthesized cells: twice its estimate of 13,000, since
# synthesis settings alone move the count by half. Tiles are counted at their level.
cells = 26000

[limits]
# The top grid's share of the 3% static drop per rail; each tile has 1%.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Functional clocks, asynchronous to each other
[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 1.2412
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_mgmt"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Scan shift at 100 MHz on both clock pins
[[timing.clock]]
name = "clk_dsp"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_mgmt"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Lane ports on the north edge
[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [0.0, 0.435]

[[timing.port]]
name = "dec_data*"
modes = ["func"]
output_ns = [0.0, 0.435]

[[timing.port]]
name = "pi_code*"
modes = ["func"]
output_ns = [0.0, 0.560]

# Configuration streams on the south edge
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Every port, in every mode: the neighbor's driver and load
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# 512 decisions a cycle, measured by the testbench's workload run
[[goal]]
figure = "bench_decisions_per_cycle"
min = 512

# An ADC word's decisions within 10 cycles, pin to pin
[[goal]]
figure = "bench_latency_cycles"
max = 10

# 412.5 Gb/s for the block at the signed-off period
[[goal]]
figure = "throughput_gbps"
value = "bench_decisions_per_cycle / period_ns"
min = 412.5

# Outline fixed at RTL freeze: 1014.768 um x 185.6 um (5.47:1), sixteen tiles
# sized for 58% utilization, channels under 10 um and the control strip
[[goal]]
figure = "die_area_um2"
max = 188341
