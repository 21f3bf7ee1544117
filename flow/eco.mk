# Timing ECO at 1.15 GHz

# The tile's ECO works on the frozen tile's routed database and writes the
# flow variant eco beside it, so that the frozen build stays as it is.
ECO_VARIANT ?= eco
ECO_TILE_SDC := $(CURDIR)/eco/cmu_tile_eco.sdc
ECO_TILE_RESULTS = $(TILE_WORK)/results/asap7/cmu_tile/$(ECO_VARIANT)
ECO_TILE_FLOW = $(TILE_FLOW) FLOW_VARIANT=$(ECO_VARIANT) ECO_SDC=$(ECO_TILE_SDC)

# Repair only below these slacks in ps, at either corner. Hold keeps 8 ps
# because flat timing at the top reads hold inside the tile 4 to 6 ps worse.
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 8

# Fill cells are left out of the share of touched instances
ECO_FILL := 'FILLER*' 'DECAP*'

.PHONY: eco-moves-check eco-tile eco-share-tile eco-slvt-tile eco-timing-tile eco-views-tile \
  eco-top eco-share-top eco-slvt-top

# The tile's ECO: the repair, the final report and the GDS, as one stage
# after the frozen tile's final stage
eco-tile: gds-tile
	$(call tile_stage,tile-eco,tile-final,$(CURDIR)/eco/eco_stage.tcl $(ECO_TILE_SDC) $(CURDIR)/flow/final_report.tcl,\
	  $(addprefix $(ECO_TILE_RESULTS)/6_final.,odb v spef sdc gds)) \
	  $(ECO_TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco_stage.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_START=$(TILE_RESULTS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) '&&' \
	  $(ECO_TILE_FLOW) do-6_report '&&' \
	  $(ECO_TILE_FLOW) do-gds '&&' \
	  cp $(ECO_TILE_RESULTS)/6_1_fill.sdc $(ECO_TILE_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory eco-share-tile eco-slvt-tile eco-timing-tile

# Share of the frozen tile's instances that the ECO touched
eco-share-tile:
	python3 scripts/eco_share.py $(TILE_RESULTS)/6_final.def $(ECO_TILE_RESULTS)/6_final.def --fill $(ECO_FILL)

# SLVT share of the ECO tile, since Vt swaps raise it
eco-slvt-tile:
	$(ECO_TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/slvt_share.tcl RUN_LOG_NAME_STEM=slvt_share \
	  SLVT_DESIGN=$(ECO_TILE_RESULTS)/6_final.odb

# Functional timing of the frozen and the ECO tile at 1.15 GHz, with
# their extracted parasitics
eco-timing-tile:
	for variant in base $(ECO_VARIANT); do \
	  $(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/cmu_tile/report_timing.tcl RUN_LOG_NAME_STEM=report_timing_$$variant \
	    FLOW_VARIANT=$(ECO_VARIANT) REPORT_ODB=$(TILE_WORK)/results/asap7/cmu_tile/$$variant/6_final.odb \
	    REPORT_SPEF=$(TILE_WORK)/results/asap7/cmu_tile/$$variant/6_final.spef SDC_FILE=$(ECO_TILE_SDC) || exit 1; \
	done

# Abstract and timing views of the ECO tile for the top, one corner a session
eco-views-tile: eco-tile
	$(call tile_stage,tile-eco-views,tile-eco,$(CURDIR)/flow/cmu_tile/views.tcl $(ECO_TILE_SDC),$(addprefix \
	  $(TILE_WORK)/views-$(ECO_VARIANT)/cmu_tile,.lef _slow.lib _fast.lib _typical.lib)) \
	  $(foreach corner,slow fast typical,$(ECO_TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/cmu_tile/views.tcl \
	  RUN_LOG_NAME_STEM=views_$(corner) VIEW_CORNER=$(corner) VIEW_ODB=6_final.odb VIEW_SPEF=$(ECO_TILE_RESULTS)/6_final.spef \
	  VIEW_DIR=$(TILE_WORK)/views-$(ECO_VARIANT) SDC_FILE=$(ECO_TILE_SDC) '&&')

# The top's ECO works on the frozen top's routed database, on the ECO
# tile's views and GDS, and writes the flow variant eco beside it. The
# incremental global route keeps the top's own layer margins, and the
# repair the top's margin at the tiles' clock pins (tile_margin.tcl).
ECO_TOP_SDC := $(CURDIR)/eco/cmu_eco.sdc
ECO_TOP_RESULTS = $(TOP_WORK)/results/asap7/cmu/$(ECO_VARIANT)

# The top's ECO of record, eco-top-03, ran with 8 threads
ECO_TOP_CORES ?= 8
ECO_TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(ECO_TOP_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' \
  FLOW_VARIANT=$(ECO_VARIANT) ECO_SDC=$(ECO_TOP_SDC) ECO_SCAN_SDC=$(CURDIR)/flow/cmu/cmu_scan.sdc \
  TILE_VIEWS=$(TILE_WORK)/views-$(ECO_VARIANT) TILE_GDS=$(ECO_TILE_RESULTS)/6_final.gds

# A move list for the top's ECO (eco/eco_moves.tcl), none by default.
# eco/cmu_eco_moves.tcl is the list of the ECO on top-19, bound to its
# cell names and places; the tops built since have no use for it.
ECO_TOP_MOVES ?=

eco-top: final-top eco-views-tile
	$(STAGE) top-eco --keys $(TOP_KEYS) --threads $(ECO_TOP_CORES) --parent top-gds --parent tile-eco-views \
	  --in $(TOP_STAGE_IN) $(CURDIR)/eco/eco_stage.tcl $(ECO_TOP_SDC) $(ECO_TOP_MOVES) \
	  $(call TOP_HOOKS,routing_layers.tcl tile_margin.tcl pre_final_report.tcl) $(CURDIR)/flow/final_report.tcl \
	  --out $(addprefix $(ECO_TOP_RESULTS)/6_final.,odb v spef sdc gds) -- \
	  $(ECO_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco_stage.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_START=$(TOP_RESULTS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_ROUTING_TCL=$(CURDIR)/flow/cmu/routing_layers.tcl ECO_MARGIN_TCL=$(CURDIR)/flow/cmu/tile_margin.tcl \
	  $(if $(ECO_TOP_MOVES),ECO_MOVES_TCL=$(ECO_TOP_MOVES)) '&&' \
	  $(ECO_TOP_FLOW) do-6_report '&&' \
	  $(ECO_TOP_FLOW) do-gds '&&' \
	  cp $(ECO_TOP_RESULTS)/6_1_fill.sdc $(ECO_TOP_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory eco-share-top eco-slvt-top

# top-19's move list against top-19's database, and three bad lists that
# must each stop the stage (tests/eco_moves/guard.tcl). Only top-19's
# database holds the listed cells, so the full run leaves this out.
eco-moves-check:
	GUARD_ODB=$${GUARD_ODB:-$(TOP_RESULTS)/6_final.odb} openroad -threads 2 -no_init -exit \
	  $(CURDIR)/tests/eco_moves/guard.tcl

# Share of the frozen top's instances that the ECO touched
eco-share-top:
	python3 scripts/eco_share.py $(TOP_RESULTS)/6_final.def $(ECO_TOP_RESULTS)/6_final.def --fill $(ECO_FILL)

# SLVT share of the ECO top
eco-slvt-top:
	$(ECO_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/slvt_share.tcl RUN_LOG_NAME_STEM=slvt_share \
	  SLVT_DESIGN=$(ECO_TOP_RESULTS)/6_final.odb
