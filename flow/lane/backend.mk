# rdo_lane back end

# Back-end settings
BACKEND_BUILD := build/rdo_lane_be
BACKEND_VARIANT ?= base
BACKEND_RESULTS = $(BACKEND_BUILD)/results/asap7/rdo_lane/$(BACKEND_VARIANT)
BACKEND_THREADS ?= $(FLOW_THREADS)

# Cells, taps and SRAMs take 14,707 um2, which fills 53% of a core 152.496 um
# wide at the kept height of 181.98 um (four macro bands).
BACKEND_WIDTH ?= 154.656

# Clock tree on M5 with BUFx12, cache word gates spread and sized up without
# trees of their own, SRAM clocks hung on the tree afterwards
BACKEND_SRAM_TAP ?= 1
BACKEND_SRAM_EARLY_PS ?= 60
BACKEND_CTS = PRE_CTS_TCL=$(CURDIR)/flow/lane/cts.tcl POST_CTS_TCL=$(CURDIR)/flow/lane/cts_taps.tcl \
  CTS_BUF_LIST=BUFx12_ASAP7_75t_L LANE_WORD_GATE=ICGx4_ASAP7_75t_L \
  LANE_SRAM_TAP=$(BACKEND_SRAM_TAP) CTS_SRAM_EARLY_PS=$(BACKEND_SRAM_EARLY_PS)

# Fill without decaps, so that no cell with M1 shapes lands under routed wires
BACKEND_FILL = FILL_CELLS="FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL"

BACKEND_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk \
  WORK_HOME=$(CURDIR)/$(BACKEND_BUILD) FLOW_VARIANT=$(BACKEND_VARIANT) NUM_CORES=$(BACKEND_THREADS) \
  DONT_USE_CELLS="$(LANE_DONT_USE)" LANE_WIDTH=$(BACKEND_WIDTH) $(BACKEND_CTS) $(BACKEND_FILL) \
  POST_FINAL_REPORT_TCL=$(CURDIR)/flow/lane/final.tcl
BACKEND_TIMING = PLATFORM_DIR=$(PLATFORM_DIR) TIMING_SDC=flow/lane/rdo_lane.sdc TIMING_LIBS="$(SLOW_LIBS)" \
  TIMING_FAST_LIBS="$(FAST_LIBS)"

# Synthesis is shared with the front end: its results are copied when they are newer.
.PHONY: backend-synth
backend-synth:
	mkdir -p $(BACKEND_RESULTS)
	for file in 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc mem.json; do \
	  cp -pu $(LANE_RESULTS)/$$file $(BACKEND_RESULTS)/ || exit 1; \
	done

# Floorplan: macros, pins and taps come from the floorplan script.
.PHONY: backend-floorplan
backend-floorplan:
	$(BACKEND_ORFS) do-2_1_floorplan
	cp $(BACKEND_RESULTS)/2_1_floorplan.odb $(BACKEND_RESULTS)/2_2_floorplan_macro.odb
	$(BACKEND_ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	REPORT_ODB=$(BACKEND_RESULTS)/2_floorplan.odb $(OPENROAD) flow/cell_report.tcl \
	  | tee $(BACKEND_BUILD)/floorplan_cells.txt

# Placement, then its timing at both corners
.PHONY: backend-place
backend-place:
	$(BACKEND_ORFS) do-3_1_place_gp_skip_io
	cp $(BACKEND_RESULTS)/3_1_place_gp_skip_io.odb $(BACKEND_RESULTS)/3_2_place_iop.odb
	$(BACKEND_ORFS) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	REPORT_ODB=$(BACKEND_RESULTS)/3_place.odb $(OPENROAD) flow/cell_report.tcl \
	  | tee $(BACKEND_BUILD)/place_cells.txt
	TIMING_ODB=$(BACKEND_RESULTS)/3_place.odb $(BACKEND_TIMING) $(OPENROAD) flow/timing_report.tcl \
	  > $(BACKEND_BUILD)/place_timing.txt
	grep '^timing:' $(BACKEND_BUILD)/place_timing.txt | head -4

# Clock tree, with timing repair in the post-tree hook
.PHONY: backend-cts
backend-cts:
	$(BACKEND_ORFS) do-4_1_cts do-4_cts
	REPORT_ODB=$(BACKEND_RESULTS)/4_cts.odb $(OPENROAD) flow/cell_report.tcl \
	  | tee $(BACKEND_BUILD)/cts_cells.txt

# The same tree with the SRAMs left to the tree builder, to count the hold
# buffers that the early taps save
.PHONY: backend-cts-stock
backend-cts-stock: BACKEND_VARIANT = stock_tree
backend-cts-stock: BACKEND_SRAM_TAP = 0
backend-cts-stock:
	mkdir -p $(BACKEND_RESULTS)
	cp $(BACKEND_BUILD)/results/asap7/rdo_lane/base/3_place.odb \
	  $(BACKEND_BUILD)/results/asap7/rdo_lane/base/3_place.sdc $(BACKEND_RESULTS)/
	$(BACKEND_ORFS) do-4_1_cts do-4_cts

# Global route with repair, then detailed route and fill cells
.PHONY: backend-grt
backend-grt:
	$(BACKEND_ORFS) do-5_1_grt

.PHONY: backend-route
backend-route:
	$(BACKEND_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Metal fill, final report and GDS
.PHONY: backend-final
backend-final:
	$(BACKEND_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(BACKEND_ORFS) do-gds
	REPORT_ODB=$(BACKEND_RESULTS)/6_final.odb $(OPENROAD) flow/cell_report.tcl \
	  | tee $(BACKEND_BUILD)/final_cells.txt

.PHONY: backend
backend: backend-synth backend-floorplan backend-place backend-cts backend-grt backend-route backend-final

# Views for the top, each corner in a session of its own, from the
# constraints without a driving cell (the top counts its own drivers)
BACKEND_VIEWS := $(BACKEND_BUILD)/views
BACKEND_VIEW_RUN = VIEW_ODB=$(BACKEND_RESULTS)/6_final.odb VIEW_SPEF=$(BACKEND_RESULTS)/6_final.spef \
  VIEW_SDC=$(BACKEND_VIEWS)/rdo_lane_views.sdc $(OPENROAD) flow/views/lane_views.tcl

.PHONY: backend-views
backend-views:
	mkdir -p $(BACKEND_VIEWS)
	grep -v '^set_driving_cell' flow/lane/rdo_lane.sdc > $(BACKEND_VIEWS)/rdo_lane_views.sdc
	VIEW_CORNER=slow VIEW_LIBS="$(SLOW_LIBS)" VIEW_LEF=$(BACKEND_VIEWS)/rdo_lane.lef \
	  VIEW_LIB=$(BACKEND_VIEWS)/rdo_lane_slow.lib $(BACKEND_VIEW_RUN)
	VIEW_CORNER=typical VIEW_LIBS="$(TYPICAL_LIBS)" VIEW_LEF= \
	  VIEW_LIB=$(BACKEND_VIEWS)/rdo_lane_typical.lib $(BACKEND_VIEW_RUN)
	VIEW_CORNER=fast VIEW_LIBS="$(FAST_LIBS)" VIEW_LEF= \
	  VIEW_LIB=$(BACKEND_VIEWS)/rdo_lane_fast.lib $(BACKEND_VIEW_RUN)
	cp $(BACKEND_RESULTS)/6_final.gds $(BACKEND_VIEWS)/rdo_lane.gds

# Whole sign-off on the back-end results, through a copy of the
# configuration whose files point at them
.PHONY: backend-signoff
backend-signoff:
	sed 's|build/rdo_lane/results/asap7/rdo_lane/base|$(BACKEND_RESULTS)|' signoff/rdo_lane.toml \
	  > $(BACKEND_BUILD)/rdo_lane.toml
	$(SIGNOFF) run $(BACKEND_BUILD)/rdo_lane.toml --out $(BACKEND_BUILD)/signoff

# Layout pictures at placement, after the tree and after routing
BACKEND_STAGES ?= 3_place 4_cts 6_final
.PHONY: backend-images
backend-images:
	mkdir -p $(BACKEND_BUILD)/images
	for stage in $(BACKEND_STAGES); do \
	  PICTURE_ODB=$(BACKEND_RESULTS)/$$stage.odb PICTURE_SCALE=6 PICTURE_PPM=$(BACKEND_BUILD)/images/$$stage.ppm \
	    openroad -no_init -threads 1 -exit flow/lane/picture.tcl || exit 1; \
	  convert $(BACKEND_BUILD)/images/$$stage.ppm $(BACKEND_BUILD)/images/$$stage.png || exit 1; \
	done
