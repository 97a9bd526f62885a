export DESIGN_NAME = bru_tile
export DESIGN_NICKNAME = bru_tile
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
RTL_DIR ?= $(PROJECT_DIR)/rtl

export VERILOG_FILES = $(RTL_DIR)/bru_tile.v $(sort $(wildcard $(RTL_DIR)/tile_*.v)) $(RTL_DIR)/bru_clock_gate.v
export VERILOG_INCLUDE_DIRS = $(RTL_DIR)
export SDC_FILE = $(PROJECT_DIR)/constraints/bru_tile.sdc
export BRU_SDC_FILE = $(SDC_FILE)

# SYNTHESIS
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 938
# Flat synthesis lets the multiplier's constant Booth bits fold across the compressor modules: 36,362
# cells against 46,711 kept hierarchical, with placed slack about the same.
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT

# The platform assigns this list after reading this file, so it is forced here. DFFHQx4 is barred because it has
# no scan twin, which leaves every flop a DFFHQN.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# The typical corner serves only the hand-off view that sign-off times the top with at TT.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# FLOORPLAN
# The core is sized on the scan netlist. The clock tree and hold repair add about five points after placement
# (run tile-route-1 went from 55.3% to 60.4%), so the core leaves room for them under the specification's 56%.
export CORE_UTILIZATION = 48
export CORE_ASPECT_RATIO = 2.56
export CORE_MARGIN = 1
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
override export MAKE_TRACKS = $(FLOW_DIR)/scripts/make_tracks.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/tile_pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/tile_pins.tcl
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.2
# Repair aims 15% under the slew limit: routing raised 38 pins of run tile-route-2 up to 11% over it.
export SLEW_MARGIN = 15
export SCAN_ENABLE_PORT = scan_en_in
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/supply_connect.tcl
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_setup.tcl
# SLVT clock buffers: the LVT tree of run tile-route-1 took 404 ps of the 595 ps insertion budget.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_repair.tcl
export HOLD_SLACK_MARGIN = 10
# The root nets of the repair buffer's 24 gated clocks start side by side, and with the tree's double spacing they
# were the last detailed-route violations of run tile-route-1. Clusters of 50 um left three register clock pins of
# run tile-route-2 at 62.6 ps of slew at TT, over sign-off's 60 ps.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_max_diameter 30 -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
  -apply_ndr none

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_layers.tcl
