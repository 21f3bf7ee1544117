# cmu_tile partition

TILE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CMU_ROOT := $(abspath $(TILE_DIR)/../..)

export DESIGN_NAME = cmu_tile
export DESIGN_NICKNAME = cmu_tile
export PLATFORM = asap7

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(CMU_ROOT)/rtl/cmu_pkg.sv \
  $(CMU_ROOT)/rtl/cmu_clock_gate.sv \
  $(CMU_ROOT)/rtl/cmu_sram_64x64.sv \
  $(sort $(wildcard $(CMU_ROOT)/rtl/cmu_tile*.sv))
export SDC_FILE = $(TILE_DIR)/cmu_tile.sdc
export CMU_TILE_SCAN_SDC = $(TILE_DIR)/cmu_tile_scan.sdc

# Bank macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Libraries: LVT first, so flops, clock buffers, taps and ties are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 909
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan. The core holds the first synthesis, scan flops and macros at
# 52% utilization, with the height about twice the width as planned.
export DIE_AREA = 0 0 77.76 162.0
export CORE_AREA = 0.432 2.16 77.328 159.84
export FOOTPRINT_TCL = $(TILE_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TILE_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TILE_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(CMU_ROOT)/flow/scan_replace.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TILE_DIR)/post_global_place.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Timing repair. Setup keeps 40 ps for the clock raise. Hold keeps 16 ps:
# a margin of 10 left 0.4 ps at sign-off, and flat timing at the top reads
# hold inside the tile 4 to 6 ps worse than the tile alone.
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 16

# Clock tree. Timing repair runs in POST_CTS_TCL, after the SDC is read
# again against the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TILE_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TILE_DIR)/post_cts.tcl
export TILE_FLOW_SDC = $(TILE_DIR)/cmu_tile.sdc

# Report metrics only in the tile's own scripts. The clock gates' enables
# sit ahead of the reference pins, which can stall report_checks -from.
export SKIP_REPORT_METRICS = 1

# Final report and layout
export POST_FINAL_REPORT_TCL = $(CMU_ROOT)/flow/final_report.tcl
export GDS_ALLOW_EMPTY = fake.*
