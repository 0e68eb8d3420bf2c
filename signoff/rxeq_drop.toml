# RXEQ top, release 1.2: the release 1.1 top (the trunk ECO's) with the
# search engine's mend (eco/rxeq_search_drop.patch, on the copy of the RTL
# that make drop-rtl writes) added by a functional ECO on its routed database
# (flow/rxeq/drop_eco.sh). The tiles are the recovered tiles of release 1.0.
include = ["signoff/rxeq.limits.toml", "signoff/rxeq_power.toml"]
name = "rxeq-drop"
design = "designs/rxeq_drop.json"
patience = 6

# work, tile and tile_signoff move the flow's folders and the tile's run, for
# a trial on copies.
[vars]
work = "build/flow/rxeq"
tile = "build/flow/rxeq_tile"
tile_signoff = "build/signoff/rxeq_tile_lkg"

[files]
synth = "build/drop_synth/rxeq.v"
odb = "$work/results/asap7/rxeq/drop/6_final.odb"
gds = "$work/results/asap7/rxeq/drop/6_final.gds"

# The ECO adds the mend's four gates in free sites, taking out the fill
# there, and removes the three gates that drove the valid bits before, which
# nothing reads after it. Every other cell keeps its place, size, Vt and
# connections, and the nets of the new gates and of the cells beside them are
# routed again.
[frozen]
start = "$work/results/asap7/rxeq/clk/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_search._21391_", "u_search._21392_", "u_search._21393_"]
reason = "the old D gates of energy_valid_a, _b and _c, which nothing reads once the mend's gates drive the three registers"

[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The router moves neighbours of the rerouted nets too: 181 nets changed in
# the trial on the routed top before its timing ECO
[[goal]]
figure = "nets_rerouted"
max = 250

# Leakage of the top's own cells at TT on the workload, as in release 1.0
[[goal]]
figure = "leakage_power_mw"
max = 0.020

[[mode]]
name = "func"
sdc = ["constraints/rxeq_func.sdc", "constraints/rxeq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxeq_shift.sdc", "constraints/rxeq.sdc"]

# The recovered tile as placed sixteen times, by its views and its own run
[[macro]]
name = "rxeq_tile"
lef = "$tile/views_lkg/rxeq_tile.lef"
gds = "$tile/results/asap7/rxeq_tile/lkg/6_final.gds"
lib = { slow = "$tile/views_lkg/rxeq_tile_SS.lib", typical = "$tile/views_lkg/rxeq_tile_TT.lib", fast = "$tile/views_lkg/rxeq_tile_FF.lib" }
report = "$tile_signoff/report.json"

[[inserted]]
hold = { scan_en = 0, "rxeq_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped to scan flops after the floorplan and stitched into the tiles' chains after global placement, so each tile's scan inputs are rewired to the top flop ahead of it in x order; a tile reads them only with scan_en high"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a negative-level lockup latch separates clk_mgmt from clk_dsp flops within a scan chain"

# Port budgets beyond the specification's functional ones: the scan ports
# get 40% of the DSP period on each side, and in shift every other port keeps
# its functional delay
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 40.0]

[[timing.port]]
name = "adc_data*"
modes = ["shift"]
input_ns = [0.0, 0.435]

[[timing.port]]
name = "dec_data*"
modes = ["shift"]
output_ns = [0.0, 0.435]

[[timing.port]]
name = "pi_code*"
modes = ["shift"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Crossings: rst_n and the bridge's four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and enters each domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_endpoint.dsp_soft_reset", "u_endpoint.lane_soft_reset"]
gated_by = ["u_reset.dsp_reset", "u_reset.u_dsp_sync.sync_out"]
reason = "the bridge request and the soft reset bits are levels that clk_dsp takes through two-flop synchronizers, held clear by the DSP reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge"]
gated_by = ["u_reset.u_mgmt_sync.sync_out"]
reason = "the bridge acknowledge is a level that clk_mgmt takes through a two-flop synchronizer, held clear by the management reset"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_*"]
reason = "the access fields are held while the request is high, and clk_dsp loads them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.answer_rdata", "u_bridge.answer_in_reset"]
reason = "the answer is held while the acknowledge is high, and clk_mgmt captures it only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "static"
from = ["u_tile_*.reg_rdata[22]", "u_tile_*.reg_rdata[23]", "u_tile_*.reg_rdata[24]", "u_tile_*.reg_rdata[25]", "u_tile_*.reg_rdata[26]", "u_tile_*.reg_rdata[27]", "u_tile_*.reg_rdata[28]", "u_tile_*.reg_rdata[29]", "u_tile_*.reg_rdata[30]", "u_tile_*.reg_rdata[31]"]
reason = "no tile register has bits 22 to 31, so the tile ties those reg_rdata bits low and its timing view has no arc for them"
