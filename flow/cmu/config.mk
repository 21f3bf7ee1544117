# cmu top level

TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CMU_ROOT := $(abspath $(TOP_DIR)/../..)

export DESIGN_NAME = cmu
export DESIGN_NICKNAME = cmu
export PLATFORM = asap7

# Sources. The tile's RTL stays out, since its Liberty view declares it.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(CMU_ROOT)/rtl/cmu_pkg.sv \
  $(filter-out %/cmu_pkg.sv %/cmu_sram_64x64.sv $(CMU_ROOT)/rtl/cmu_tile%, $(sort $(wildcard $(CMU_ROOT)/rtl/cmu*.sv)))
export SDC_FILE = $(TOP_DIR)/cmu.sdc
export CMU_SCAN_SDC = $(TOP_DIR)/cmu_scan.sdc

# Hardened tile, from the tile's abstract. Set TILE_VIEWS to use views from elsewhere.
TILE_VIEWS ?= $(CMU_ROOT)/build/cmu_tile/views
export TILE_LEF = $(TILE_VIEWS)/cmu_tile.lef
export TILE_SLOW_LIB = $(TILE_VIEWS)/cmu_tile_slow.lib
export TILE_FAST_LIB = $(TILE_VIEWS)/cmu_tile_fast.lib
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_LIBS = $(TILE_SLOW_LIB)

# The routed tile's layout goes into the top's GDS, so that the top's
# layout checks see each tile as drawn. Its bank macros have no layout.
TILE_GDS ?= $(CMU_ROOT)/build/cmu_tile/results/asap7/cmu_tile/base/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# Libraries: LVT first, so flops, clock buffers, taps and ties are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB)

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 909
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan. The L-shaped die and core follow from the tile's LEF in outline.tcl.
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/outline.tcl
export FOOTPRINT_TCL = $(TOP_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/tiles.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/bumps.tcl

# Scan: flops swapped after the floorplan, chains stitched after global placement
export POST_FLOORPLAN_TCL = $(CMU_ROOT)/flow/scan_replace.tcl

# Placement
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(TOP_DIR)/channel.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/post_global_place.tcl

# Routing: signals up to M7, M8 and M9 for the grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/routing_layers.tcl

# top-13 converged after 25 of the platform's 30 extra rounds: leave room
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose

# After global routing, the clock at the port registers is tuned on the
# global routes, and then the flow's repair runs in the same hook
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/post_global_route.tcl

# flow/cmu/route_repair.tcl (repair on the extracted detailed routes) is
# not a step: its run, top-15, left setup at -25.9 ps at SS and the climb
# to the north band still over the slew limit. See runs/top-15.

# Timing repair. Setup keeps 40 ps for the clock raise, and hold keeps
# 10 ps for the flat timing across the tiles.
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 10

# On the global routes (post_global_route.tcl), hold keeps 30 ps, and 50 ps
# at scan inputs in the north band, since top-14's extracted routes read
# hold up to 43 ps worse there than the global routes' estimate did. Slew
# and capacitance keep 30% and 20%: top-14's extracted routes read 0.46 ns
# on nets that the estimate had within 0.32 ns.
export CMU_GRT_HOLD_MARGIN = 30
export CMU_BAND_HOLD_MARGIN = 50
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# Clock tree, on BUFx12 estimated on M5. Timing repair runs in POST_CTS_TCL,
# after aclk is balanced to clk and the SDC is read again against the tree.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl
export CMU_SDC = $(TOP_DIR)/cmu.sdc

# Final report. The notch's obstructions belong to odb, which refuses to
# delete them when the final report clears routing obstructions, and M8
# and M9 need a resistance for the drop analysis.
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(CMU_ROOT)/flow/final_report.tcl
