# RXEQ lane tile after leakage recovery: the closed tile with Vt swaps only
include = "signoff/rxeq_tile.limits.toml"
name = "rxeq_tile-$variant"
design = "designs/rxeq_tile.json"

# variant = "eco" names the closed tile, whose parasitics the recovery reads
# (signoff run ... -D variant=eco --only parasitics), and work moves the flow's
# folder for a trial on a copy
[vars]
work = "build/flow/rxeq_tile"
variant = "lkg"

[files]
synth = "$work/results/asap7/rxeq_tile/base/1_2_yosys.v"
odb = "$work/results/asap7/rxeq_tile/$variant/6_final.odb"
gds = "$work/results/asap7/rxeq_tile/$variant/6_final.gds"

# Only Vt flavours change: every cell keeps its place, footprint and pins, and
# no wire or via moves. Swapped cells count as resized.
[frozen]
start = "$work/results/asap7/rxeq_tile/eco/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# Leakage at TT on the workload, at most half of the closed tile's 17.4 uW.
# The RVT floor (30%) is held by our own Vt check after the run, since
# sign-off gives no Vt figure.
[[goal]]
figure = "leakage_power_mw"
max = 0.0087

[[mode]]
name = "func"
sdc = ["constraints/rxeq_tile_func.sdc", "constraints/rxeq_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxeq_tile_shift.sdc", "constraints/rxeq_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends on a negative-level lockup latch ahead of its scan_out port"

# No tile register is wider than 22 bits (PHASE_CTRL), and unused bits of
# the 32-bit register bus read 0 and ignore writes
[[allow]]
what = "constant_output"
names = ["reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "bits 22 to 31 of every tile register read 0"

[[allow]]
what = "unread_input"
names = ["reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "bits 22 to 31 of every tile register ignore writes"

# Port budgets as for the closed tile, which must be kept in step with them
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "adc_data*"
input_ns = [0.0, 0.475]

[[timing.port]]
name = "dec_data*"
output_ns = [0.0, 0.480]

[[timing.port]]
name = "pi_code*"
output_ns = [0.0, 0.605]

[[timing.port]]
name = "rst_n"
input_pct = [0.0, 40.0]

[[timing.port]]
name = "reg_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "snp_data*"
output_pct = [0.0, 40.0]

# Scan ports carry nothing in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
