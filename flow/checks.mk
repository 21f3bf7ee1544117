# Simulation checks of the project's own

SCAN_WORK ?= $(CURDIR)/build/checks/scan
SCAN_TILE_RESULTS ?= $(CURDIR)/build/cmu_tile/results/asap7/cmu_tile/base
SCAN_TOP_RESULTS ?= $(CURDIR)/build/cmu/results/asap7/cmu/base

# Databases with chains, newest stage first. The chains are stitched after
# global placement, so nothing earlier qualifies.
SCAN_STAGES := 6_final 6_1_fill 5_route 5_3_fillcell 5_2_route 5_1_grt 4_cts 4_1_cts 3_place \
  3_6_place_repair_timing 3_5_place_dp 3_4_place_resized 3_3_place_gp
scan_newest = $(firstword $(wildcard $(foreach stage,$(SCAN_STAGES),$(1)/$(stage).odb)))

SCAN_TILE_ODB ?= $(call scan_newest,$(SCAN_TILE_RESULTS))
SCAN_TOP_ODB ?= $(call scan_newest,$(SCAN_TOP_RESULTS))

# Icarus shifts the top's 9,272 cycles across 50,000 cells in more than the
# script's default 900 s, which stopped the first run of the top's chains
SCAN_TOP_TIMEOUT ?= 5400

# The four-state reset runs on the routed netlists of both levels. For the
# 1.15 GHz revision, name the netlists under eco/ and a work folder of its own.
FOURSTATE_TOP_NETLIST ?= $(CURDIR)/build/cmu/results/asap7/cmu/base/6_final.v
FOURSTATE_TILE_NETLIST ?= $(CURDIR)/build/cmu_tile/results/asap7/cmu_tile/base/6_final.v
FOURSTATE_NETLIST_WORK ?= $(CURDIR)/build/checks/fourstate-netlist

.PHONY: fourstate fourstate-netlist scan-shift-tile scan-shift-top

fourstate:
	scripts/fourstate.sh --out $(CURDIR)/build/checks/fourstate

fourstate-netlist:
	scripts/fourstate.sh --netlist $(FOURSTATE_TOP_NETLIST) --tile-netlist $(FOURSTATE_TILE_NETLIST) \
	  --out $(FOURSTATE_NETLIST_WORK)

scan-shift-tile:
	@test -n "$(SCAN_TILE_ODB)" || { echo "scan-shift-tile: no tile database with chains in $(SCAN_TILE_RESULTS)"; exit 1; }
	scripts/scan_shift.py --out $(SCAN_WORK)/cmu_tile $(SCAN_TILE_ODB)

# The top's chains run through every tile. The tile's own run covers its
# netlist, so the top simulates each tile as its traced chains, which keeps
# the run to minutes. SCAN_TOP_FLAT=1 simulates the tile netlists instead
# (about an hour with Icarus).
scan-shift-top:
	@test -n "$(SCAN_TOP_ODB)" || { echo "scan-shift-top: no top database with chains in $(SCAN_TOP_RESULTS)"; exit 1; }
	@test -n "$(SCAN_TILE_ODB)" || { echo "scan-shift-top: no tile database in $(SCAN_TILE_RESULTS)"; exit 1; }
ifdef SCAN_TOP_FLAT
	scripts/scan_shift.py --out $(SCAN_WORK)/cmu --timeout $(SCAN_TOP_TIMEOUT) $(SCAN_TOP_ODB) $(SCAN_TILE_ODB)
else
	scripts/scan_shift.py --out $(SCAN_WORK)/cmu_tile $(SCAN_TILE_ODB)
	scripts/scan_shift.py --out $(SCAN_WORK)/cmu --shell cmu_tile --timeout $(SCAN_TOP_TIMEOUT) $(SCAN_TOP_ODB) $(SCAN_TILE_ODB)
endif

# Timing checks of the project's own

FLOW_HOME ?= /opt/orfs/flow
TIMING_THREADS ?= 2
TILE_CONFIG_MK := $(CURDIR)/flow/cmu_tile/config.mk
TOP_CONFIG_MK := $(CURDIR)/flow/cmu/config.mk

# Print the flow's Liberty list: $(call flow_libs,CONFIG,SLOW or FAST,more settings)
flow_libs = MAKEFLAGS= make -s --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) $(3) \
  print-$(2)_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p'

# Flat timing reads the final netlist and parasitics of each level from the
# sign-off runs, and the abstract view from the tile's own views.
FLAT_WORK ?= $(CURDIR)/build/checks/flat
FLAT_TILE_DIR ?= $(CURDIR)/build/signoff/cmu_tile
FLAT_TOP_DIR ?= $(CURDIR)/build/signoff/cmu
FLAT_TILE_VIEWS ?= $(CURDIR)/build/cmu_tile/views

# Clock reports read a database after the clock tree, with placement
# parasitics unless a SPEF is given.
CLOCK_WORK ?= $(CURDIR)/build/checks/clock
CLOCK_TILE_ODB ?= $(CURDIR)/build/cmu_tile/results/asap7/cmu_tile/base/4_cts.odb
CLOCK_TOP_ODB ?= $(CURDIR)/build/cmu/results/asap7/cmu/base/4_cts.odb
CLOCK_TILE_SPEF ?=
CLOCK_TOP_SPEF ?=
CLOCK_TILE_VIEWS ?= $(CURDIR)/build/cmu_tile/views

.PHONY: flat-timing clock-report-tile clock-report-top

# Each view and corner runs in a session of its own. Every session runs even
# after a failure, so that the comparison shows what there is.
flat-timing: SHELL := /bin/bash
flat-timing:
	@mkdir -p $(FLAT_WORK)
	@rm -f $(FLAT_WORK)/*.figures $(FLAT_WORK)/*.unconstrained
	@set -o pipefail; status=0; \
	for corner in slow fast; do \
	  list=$$(echo $$corner | tr a-z A-Z); \
	  libs=$$($(call flow_libs,$(TILE_CONFIG_MK),$${list})); \
	  for view in flat abstract; do \
	    echo "flat-timing: $$view view, $$corner corner, log in $(FLAT_WORK)/$${view}_$$corner.log"; \
	    FLAT_CORNER=$$corner FLAT_VIEW=$$view FLAT_LIBS="$$libs" FLAT_OUT=$(FLAT_WORK) \
	      FLAT_TILE_DIR=$(FLAT_TILE_DIR) FLAT_TOP_DIR=$(FLAT_TOP_DIR) \
	      FLAT_TILE_LIB=$(FLAT_TILE_VIEWS)/cmu_tile_$$corner.lib \
	      sta -no_init -no_splash -threads $(TIMING_THREADS) -exit scripts/flat_timing.tcl \
	      > $(FLAT_WORK)/$${view}_$$corner.log 2>&1 || status=1; \
	    sed -n '/^flat_timing: .* view, .* corner: setup WNS/,/unconstrained endpoints/p' $(FLAT_WORK)/$${view}_$$corner.log; \
	    grep '^flat_timing: [A-Z]' $(FLAT_WORK)/$${view}_$$corner.log; \
	  done; \
	done; \
	tclsh scripts/flat_compare.tcl $(FLAT_WORK) | tee $(FLAT_WORK)/compare.log || status=1; \
	exit $$status

clock-report-tile: SHELL := /bin/bash
clock-report-tile:
	@mkdir -p $(CLOCK_WORK)
	set -o pipefail; \
	CLOCK_ODB=$(CLOCK_TILE_ODB) CLOCK_SPEF=$(CLOCK_TILE_SPEF) \
	  CLOCK_SLOW_LIBS="$$($(call flow_libs,$(TILE_CONFIG_MK),SLOW))" \
	  CLOCK_FAST_LIBS="$$($(call flow_libs,$(TILE_CONFIG_MK),FAST))" \
	  openroad -threads $(TIMING_THREADS) -no_init -no_splash -exit scripts/clock_report.tcl \
	  2>&1 | tee $(CLOCK_WORK)/cmu_tile.log

clock-report-top: SHELL := /bin/bash
clock-report-top:
	@mkdir -p $(CLOCK_WORK)
	set -o pipefail; \
	CLOCK_ODB=$(CLOCK_TOP_ODB) CLOCK_SPEF=$(CLOCK_TOP_SPEF) \
	  CLOCK_SLOW_LIBS="$$($(call flow_libs,$(TOP_CONFIG_MK),SLOW,TILE_VIEWS=$(CLOCK_TILE_VIEWS)))" \
	  CLOCK_FAST_LIBS="$$($(call flow_libs,$(TOP_CONFIG_MK),FAST,TILE_VIEWS=$(CLOCK_TILE_VIEWS)))" \
	  openroad -threads $(TIMING_THREADS) -no_init -no_splash -exit scripts/clock_report.tcl \
	  2>&1 | tee $(CLOCK_WORK)/cmu.log

# The closing round's rule on the repeater islands' rails, on a final
# database: fails where the rule would move a cell
ISLAND_ODB ?= $(CURDIR)/build/cmu/results/asap7/cmu/base/6_final.odb

.PHONY: island-rails-top

island-rails-top:
	ISLAND_ODB=$(ISLAND_ODB) openroad -no_init -no_splash -exit scripts/island_rails_check.tcl

# Setup endpoints within 40 ps of zero at the slow corner, the load of the
# raised clock's timing ECO

.PHONY: near-critical-tile near-critical-top

near-critical-tile:
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_CONFIG_MK) WORK_HOME=$(CURDIR)/build/cmu_tile NUM_CORES=2 \
	  run RUN_SCRIPT=$(CURDIR)/flow/near_critical.tcl RUN_LOG_NAME_STEM=near_critical

near-critical-top:
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG_MK) WORK_HOME=$(CURDIR)/build/cmu NUM_CORES=2 \
	  run RUN_SCRIPT=$(CURDIR)/flow/near_critical.tcl RUN_LOG_NAME_STEM=near_critical
