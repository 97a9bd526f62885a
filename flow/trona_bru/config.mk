export DESIGN_NAME = trona_bru
export DESIGN_NICKNAME = trona_bru
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
RTL_DIR ?= $(PROJECT_DIR)/rtl
TILE_VIEWS ?= $(WORK_HOME)/results/asap7/bru_tile/feed

# The tile is a hardened block here. Synthesis keeps its RTL as a black box for the ports, and the later stages know
# it by its views alone.
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
export VERILOG_INCLUDE_DIRS = $(RTL_DIR)
export SYNTH_BLACKBOXES = bru_tile
export SDC_FILE = $(PROJECT_DIR)/constraints/trona_bru.sdc
export BRU_SDC_FILE = $(SDC_FILE)

SRAM_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_256x34
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef) $(TILE_VIEWS)/bru_tile.lef
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_GDS = $(TILE_VIEWS)/6_final.gds

# SYNTHESIS
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 938
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT

# The platform assigns this list after reading this file, so it is forced here. DFFHQx4 is barred because it has
# no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# CORNERS
# The SRAMs have a typical view only, which both corners read.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib) $(TILE_VIEWS)/bru_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib) $(TILE_VIEWS)/bru_tile_fast.lib
# The typical corner serves only the hand-off view.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib) $(TILE_VIEWS)/bru_tile_typical.lib

# FLOORPLAN
export DIE_AREA = 0 0 590 364
export CORE_AREA = 2 2 588 362
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
override export MAKE_TRACKS = $(FLOW_DIR)/scripts/make_tracks.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/top_floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)/scripts/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/top_keepout.tcl
export MAX_ROUTING_LAYER = M7

# SRAM roles by instance name. The banks are every SRAM that none of these names.
export SRAM_ACCUMULATOR = u_accumulator_*
export SRAM_MASK = u_mask*
export SRAM_TWIDDLE = u_twiddle_*
export SRAM_KEY = u_key_buffer*

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.2
export SCAN_ENABLE_PORT = scan_en
export SCAN_SYNC_PATTERN = *sync*stage_*
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/supply_connect.tcl
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_setup.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
# The sink split and the far-load limit of the tree stage (cts_setup.tcl, cts_far_loads.tcl).
export CTS_UNBALANCE_RATIO = 0.8
export CTS_FAR_LOAD_LIMIT = 80
# Clock gates whose registers spread over more than 50 um get a copy for each 16 registers, each group within
# 60 um of half-perimeter (clock_gate_split.tcl).
export CLOCK_GATE_GROUP = 16
export CLOCK_GATE_SPREAD = 50
export CLOCK_GATE_GROUP_SPREAD = 60
# Gates and registers of the clock's port paths move to tree nets that bring them within 8 ps of their mean, within
# 80 um; the limit is 5% of the period (port_clock_balance.tcl).
export CLOCK_PORT_BALANCE = key_* ct_in_* ct_out_*
export CLOCK_PORT_TOLERANCE = 8
export CLOCK_PORT_REACH = 80
export CLOCK_PORT_LIMIT = 46.9
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_repair.tcl
export HOLD_SLACK_MARGIN = 10

# ROUTING
# The layer adjustments, and timing repair in a session of its own (see the script).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/top_route_prep.tcl
# In run top-grt-3, repair after the global route worked on 3,508 setup endpoints that repair after the tree had
# left, and was stopped unfinished. The route's own repair is left out; the misses are mended before the route.
export SKIP_INCREMENTAL_REPAIR = 1
# These arguments serve the first route and the whole route. The first route lets congestion through, since it only
# gives the repairs their parasitics; the whole route and every route after it must end without overflow
# (scripts/top_route_prep.tcl, CONGESTION GATE).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
# Slew and hold repair on the global route's parasitics, in the route's own session (run top-route-6 routed with
# 2,321 pins over the slew limit, which placement parasitics had hidden).
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/top_route_repair.tcl
# Sign-off's extraction gave the 346 pins over the limit in run top-route-7 1.13 to 1.77 times their slew on the
# global route's parasitics (median 1.46), so the margin is 40% rather than 20%.
export TOP_ROUTE_SLEW_MARGIN = 40
# The bound of moves for its setup passes.
export TOP_ROUTE_REPAIR_ITERATIONS = 3000
# The bound for its hold passes. In run top-grt-21 the hold pass was down to a few endpoints (-25.5 ps in all) by its
# 310th iteration and gained nothing in the next 530, which took most of its two hours.
export TOP_ROUTE_HOLD_ITERATIONS = 500

# HAND-OFF VIEWS
# The top's Liberty view is written by scripts/write_flat_view.tcl, which times the tiles from their own netlist and
# parasitics.
export VIEW_BLOCK = bru_tile
export VIEW_BLOCK_NETLIST = $(TILE_VIEWS)/6_final.v
export VIEW_BLOCK_PARASITICS = $(TILE_VIEWS)/6_final.spef

# FINAL REPORT
# The platform gives M8 and M9 no resistance, which stops the final report with straps there.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/mesh_rc.tcl
