# RXEQ top, OpenROAD-flow-scripts configuration (run through run.sh)

RXEQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RXEQ_SCRIPTS = $(RXEQ_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = rxeq
export DESIGN_NICKNAME = rxeq

# Sources: the tiles come in as their abstract, so their RTL stays out
export SYNTH_HDL_FRONTEND = slang
RXEQ_RTL = $(RXEQ_ROOT)/rtl
export VERILOG_FILES ?= $(RXEQ_RTL)/rxeq_pkg.sv \
                        $(filter-out $(RXEQ_RTL)/rxeq_pkg.sv $(RXEQ_RTL)/rxeq_tile%, \
                          $(sort $(wildcard $(RXEQ_RTL)/rxeq*.sv)))
export SDC_FILE = $(RXEQ_ROOT)/constraints/rxeq.sdc

# Tile views: the routed tile's hand-off, and its ECO GDS for the merge
export RXEQ_TILE_VIEWS ?= $(RXEQ_ROOT)/build/flow/rxeq_tile/views
export ADDITIONAL_LEFS = $(RXEQ_TILE_VIEWS)/rxeq_tile.lef
export ADDITIONAL_LIBS = $(RXEQ_TILE_VIEWS)/rxeq_tile_SS.lib
export ADDITIONAL_GDS = $(RXEQ_ROOT)/build/flow/rxeq_tile/results/asap7/rxeq_tile/eco/6_final.gds

# Corners: synthesis maps at SS, the flow repairs at SS and FF
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RXEQ_TILE_VIEWS)/rxeq_tile_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RXEQ_TILE_VIEWS)/rxeq_tile_FF.lib

# LVT comes first so that flops and clock buffers are LVT. SLVT is loaded for
# repair only: run.sh bars it from synthesis through DONT_USE_CELLS.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis keeps the module hierarchy, so that the floorplan can find each
# station and the engines by instance name.
export ABC_CLOCK_PERIOD_IN_PS = 1241.2
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan: sizes derived in top_floorplan.tcl, which checks them
export DIE_AREA = 0 0 1014.768 185.6
export CORE_AREA = 4.32 1.08 1010.448 185.49
export RXEQ_PIN_ORDER = $(RXEQ_ROOT)/flow/pin_order.csv
export FOOTPRINT_TCL = $(RXEQ_SCRIPTS)/top_floorplan.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(RXEQ_SCRIPTS)/top_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement regions, the north band and scan. Lane pins get their buffers and
# chains are stitched across the tiles once the top's flops have a place.
export SCAN_CHAINS = 8
export POST_FLOORPLAN_TCL = $(RXEQ_SCRIPTS)/top_post_floorplan.tcl
export PRE_GLOBAL_PLACE_TCL = $(RXEQ_SCRIPTS)/top_pre_place.tcl
export POST_GLOBAL_PLACE_TCL = $(RXEQ_SCRIPTS)/top_post_place.tcl
export PRE_DETAIL_PLACE_TCL = $(RXEQ_SCRIPTS)/top_fence_members.tcl
export POST_DETAIL_PLACE_TCL = $(RXEQ_SCRIPTS)/top_place_repair.tcl

# Placement
export PLACE_DENSITY = 0.42
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 10

# Clock tree. top_clock_trunk.tcl places the clk_dsp trunk and hands the tree
# builder only the tap nets, the clock gate's net and clk_mgmt. The flow's own
# repair after the tree is replaced by top_cts_repair.tcl, which reads the SDC
# again so that port delays count from the built tree.
export RXEQ_SDC = $(RXEQ_ROOT)/constraints/rxeq.sdc
export PRE_CTS_TCL = $(RXEQ_SCRIPTS)/top_clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RXEQ_SCRIPTS)/top_cts_repair.tcl

# Routing: signals on M2 to M7, M8 and M9 carry only the grid. Clock nets
# start at M5, so that the trunk runs on M6 along the strip.
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(RXEQ_SCRIPTS)/top_pre_grt.tcl
export PRE_FINAL_REPORT_TCL = $(RXEQ_SCRIPTS)/top_final_rc.tcl
export SKIP_REPORT_METRICS = 1
