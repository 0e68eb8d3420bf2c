# RXEQ lane tile: the specification's limits for the hardened tile.
# Port budgets of the tile are derived from the top's in the project's own configuration.

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the tile estimate of 30,000, since synthesis
# settings alone move the count by half. The planned size is set by FLOAT_TAPS.
cells = 60000

[limits]
# The tile's share of the 3% static drop per rail; the top grid has the rest.
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# DSP clock, 805.664 MHz
[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 1.2412
uncertainty_ns = [0.008, 0.035]

# Scan shift at 100 MHz
[[timing.clock]]
name = "clk_dsp"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# 32 decisions a cycle, measured by the testbench's workload run
[[goal]]
figure = "bench_decisions_per_cycle"
min = 32

# 25.78125 GBd a lane at the signed-off period
[[goal]]
figure = "lane_rate_gbd"
value = "bench_decisions_per_cycle / period_ns"
min = 25.78

# Tile outline fixed at RTL freeze: 53.568 um x 155.52 um, sized for 58% utilization
[[goal]]
figure = "die_area_um2"
max = 8331
