# cmu top level

TOP_CORES ?= 12
TOP_WORK ?= $(CURDIR)/build/cmu
TOP_CONFIG := $(CURDIR)/flow/cmu/config.mk

# Keep DFFHQx4 out of synthesis, because it has no scan twin. The platform
# sets DONT_USE_CELLS itself, so the whole list goes on the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Map synthesis to LVT and RVT only, as for the tile, so that SLVT enters by
# timing repair on critical cells alone.
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) *_ASAP7_75t_SL

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
  $(if $(TILE_VIEWS),TILE_VIEWS=$(TILE_VIEWS))
TOP_FLOW = $(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: synth-top floorplan-top place-top legal-top cts-top grt-top route-top final-top \
  floorplan-check-top congestion-top slvt-top picture-top picture-routed-top

synth-top:
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_SYNTH_DONT_USE)' synth

floorplan-top: synth-top
	$(TOP_FLOW) floorplan

place-top: synth-top
	$(TOP_FLOW) 3_3_place_gp

# Legal placement, for the floorplan check and the congestion map
legal-top: synth-top
	$(TOP_FLOW) 3_5_place_dp

# Clock tree, routing and the final database with its GDS
cts-top: synth-top
	$(TOP_FLOW) cts

grt-top: synth-top
	$(TOP_FLOW) grt

route-top: synth-top
	$(TOP_FLOW) route

# The closing round (close.tcl) runs in a session of its own between the
# route stage and the final report, on parasitics that close_extract.tcl
# extracts in another, and writes 6_1_fill.odb and its SDC.
final-top: synth-top
	$(TOP_FLOW) route
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/cmu/close_extract.tcl RUN_LOG_NAME_STEM=6_1_close_extract
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/cmu/close.tcl RUN_LOG_NAME_STEM=6_1_close
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc
	$(TOP_FLOW) do-6_report
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/cmu/close_swap.tcl RUN_LOG_NAME_STEM=6_1_close_swap
	$(TOP_FLOW) do-6_report
	$(TOP_FLOW) do-gds

# Check the newer of the global and the legal placement
TOP_RESULTS = $(TOP_WORK)/results/asap7/cmu/base
TOP_PLACED = $$(ls -t $(TOP_RESULTS)/3_5_place_dp.odb $(TOP_RESULTS)/3_3_place_gp.odb 2>/dev/null | head -n 1)

floorplan-check-top:
	CHECK_ODB=$${CHECK_ODB:-$(TOP_PLACED)} $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan

congestion-top:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/cmu/congestion.tcl RUN_LOG_NAME_STEM=congestion

slvt-top:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/slvt_share.tcl RUN_LOG_NAME_STEM=slvt_share

# Draw the newest placed or floorplanned database
picture-top:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/cmu/picture.tcl RUN_LOG_NAME_STEM=picture
	klayout -zz -rd shapes=$(TOP_RESULTS)/cmu_picture.txt \
	  -rd picture=$(TOP_WORK)/reports/asap7/cmu/base/cmu.png -r $(CURDIR)/flow/cmu/picture.py

# Picture of the routed top from its GDS, the tiles drawn from their own
picture-routed-top:
	klayout -zz -rd gds=$(TOP_RESULTS)/6_final.gds -rd size=1170x800 \
	  -rd picture=$(TOP_WORK)/reports/asap7/cmu/base/cmu_routed.png -r $(CURDIR)/flow/picture_gds.py

clean::
	rm -rf $(TOP_WORK)
