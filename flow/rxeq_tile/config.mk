# RXEQ lane tile, OpenROAD-flow-scripts configuration (run through run.sh)

RXEQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RXEQ_SCRIPTS = $(RXEQ_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = rxeq_tile
export DESIGN_NICKNAME = rxeq_tile

# Sources
export SYNTH_HDL_FRONTEND = slang
RXEQ_RTL = $(RXEQ_ROOT)/rtl
export VERILOG_FILES ?= $(RXEQ_RTL)/rxeq_pkg.sv \
                        $(RXEQ_RTL)/rxeq_clock_gate.sv \
                        $(sort $(wildcard $(RXEQ_RTL)/rxeq_tile_*.sv)) \
                        $(RXEQ_RTL)/rxeq_tile.sv
export SDC_FILE = $(RXEQ_ROOT)/constraints/rxeq_tile.sdc

# Corners: synthesis maps at SS, the flow repairs at SS and FF
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Synthesis maps RVT and LVT. LVT comes first, so that flops and clock buffers
# are LVT, while the RVT cells keep leakage down for the later Vt recovery.
# SLVT is loaded for timing repair only: tile_synth.tcl bars it from synthesis.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis: no full-adder map and a single ABC pass with the delay script
export SYNTH_SCRIPT = $(RXEQ_SCRIPTS)/tile_synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1241.2
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Floorplan: 124 x 0.432 um wide and 576 rows tall. The outermost row at
# each edge stays empty, so that the edge rails and their vias lie inside the
# outline (pdngen rips up vias that cross it).
export DIE_AREA = 0 0 53.568 155.52
export CORE_AREA = 0 0.27 53.568 155.25
export RXEQ_PIN_ORDER = $(RXEQ_ROOT)/flow/pin_order.csv
export FOOTPRINT_TCL = $(RXEQ_SCRIPTS)/tile_pins.tcl
export PDN_TCL = $(RXEQ_SCRIPTS)/tile_pdn.tcl
export POST_PDN_TCL = $(RXEQ_SCRIPTS)/tile_supply_pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Scan
export SCAN_CHAINS = 8
export POST_FLOORPLAN_TCL = $(RXEQ_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(RXEQ_SCRIPTS)/scan_stitch.tcl

# Placement: cells spread evenly over the tile, a little above their own density
export PLACE_DENSITY_LB_ADDON = 0.10
export POST_RESIZE_TCL = $(RXEQ_SCRIPTS)/tile_place_repair.tcl

# Hold repair keeps 10 ps in hand, because hold inside a block reads a few ps
# worse in flat timing than at the block's own level
export HOLD_SLACK_MARGIN = 10

# Clock tree. The platform estimates clock wires at 51 ohm/um, near M2, while
# the tree's long nets run on M5 at 19, so clock wires are estimated on M5.
export LAYER_PARASITICS_FILE = $(RXEQ_SCRIPTS)/tile_rc.tcl

# The top's trunk gets 450 ps less the tile's insertion delay, so the tile
# aims under 250 ps at SS. clk_dsp enters at the middle of the south edge,
# and the farthest register is about 180 um away. A BUFx16f root and BUFx12f
# trunk buffers drive 60 um of M5 each. Leaves take at most 20 registers
# within 15 um, about 200 leaf nets for 3,700 flops. Levels are balanced, so
# the branches behind the clock gates carry as many stages as the free ones.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
                  -root_buf BUFx16f_ASAP7_75t_L \
                  -buf_list "BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L" \
                  -distance_between_buffers 60 \
                  -sink_clustering_size 20 -sink_clustering_max_diameter 15

# Repair after the tree is our own: the SDC is read again so that the port
# budgets count from the mean register arrival, then setup and hold are
# repaired at SS and FF and the new cells legalized.
export SKIP_CTS_REPAIR_TIMING = 1
export RXEQ_TILE_SDC = $(RXEQ_ROOT)/constraints/rxeq_tile.sdc
export POST_CTS_TCL = $(RXEQ_SCRIPTS)/tile_cts_repair.tcl
