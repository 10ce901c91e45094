# rdo_lane back end

# Back-end settings
# Every stage reruns only when its inputs or the settings that it reads
# change (flow/stage.py), and starts from the database that the stage before
# it saved.
BACKEND_BUILD := build/rdo_lane_be
BACKEND_RESULTS := $(BACKEND_BUILD)/results/asap7/rdo_lane/base
BACKEND_REPORTS := $(BACKEND_BUILD)/reports/asap7/rdo_lane/base
BACKEND_STAMPS := $(BACKEND_BUILD)/stamps

# Cells, taps and SRAMs take 14,707 um2, which fills 53% of a core 152.496 um
# wide at the kept height of 181.98 um (four macro bands).
BACKEND_WIDTH ?= 154.656

BACKEND_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk \
  WORK_HOME=$(CURDIR)/$(BACKEND_BUILD) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(LANE_DONT_USE)" \
  LANE_WIDTH=$(BACKEND_WIDTH)
BACKEND_SETTINGS = $(LANE_SETTINGS) "width=$(BACKEND_WIDTH)"
BACKEND_TIMING = PLATFORM_DIR=$(PLATFORM_DIR) TIMING_SDC=flow/lane/rdo_lane.sdc TIMING_LIBS="$(SLOW_LIBS)" \
  TIMING_FAST_LIBS="$(FAST_LIBS)" $(OPENROAD) flow/timing_report.tcl
BACKEND_CTS_KEYS := PRE_CTS|POST_CTS|CTS_|SKIP_CTS|LANE_WORD|LANE_SRAM|LANE_GATE|HOLD_SLACK|SETUP_SLACK|SCAN_
BACKEND_ROUTE_KEYS := M[AI][XN]_ROUTING|SLEW_MARGIN|CAP_MARGIN|HOLD_SLACK|SETUP_SLACK
BACKEND_FINAL_KEYS := FILL_CELLS|POST_FINAL_REPORT

# Synthesis, with the withdrawn-macro check on its netlist
.PHONY: backend-synth
backend-synth: macro-list
	@$(STAGE) backend-synth --stamp $(BACKEND_STAMPS)/synth.stamp \
	  --inputs $(LANE_RTL) $(LANE_FLOW_FILES) flow/lane/synth_keep.tcl \
	  --settings $(BACKEND_SETTINGS) $(call lane_config,$(LANE_SYNTH_KEYS)) \
	  --outputs $(BACKEND_RESULTS)/1_synth.odb -- \
	  '$(BACKEND_ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	   $(PYTHON) flow/macros/check_withdrawn.py $(BACKEND_RESULTS)/1_2_yosys.v'

# Floorplan: macros, pins and taps come from the floorplan script, so the
# macro placer step is replaced by a copy of its input.
.PHONY: backend-floorplan
backend-floorplan: backend-synth
	@$(STAGE) backend-floorplan --stamp $(BACKEND_STAMPS)/floorplan.stamp \
	  --inputs $(BACKEND_STAMPS)/synth.stamp flow/lane/floorplan.tcl flow/scan_swap.tcl flow/lane/pdn.tcl \
	    flow/cell_report.tcl --settings $(BACKEND_SETTINGS) $(call lane_config,$(LANE_FLOORPLAN_KEYS)) \
	  --outputs $(BACKEND_RESULTS)/2_floorplan.odb $(BACKEND_BUILD)/floorplan_cells.txt -- \
	  '$(BACKEND_ORFS) do-2_1_floorplan && \
	   cp $(BACKEND_RESULTS)/2_1_floorplan.odb $(BACKEND_RESULTS)/2_2_floorplan_macro.odb && \
	   $(BACKEND_ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc && \
	   REPORT_ODB=$(BACKEND_RESULTS)/2_floorplan.odb $(OPENROAD) flow/cell_report.tcl \
	     > $(BACKEND_BUILD)/floorplan_cells.txt'
	@grep -E '^(cells|logic|core)' $(BACKEND_BUILD)/floorplan_cells.txt

# Placement with the scan chains stitched after global placement, then the
# floorplan checks and timing at both corners. The pins were placed with the
# floorplan, so the pin placer step is replaced by a copy of its input.
.PHONY: backend-place
backend-place: backend-floorplan
	@$(STAGE) backend-place --stamp $(BACKEND_STAMPS)/place.stamp \
	  --inputs $(BACKEND_STAMPS)/floorplan.stamp $(LANE_PLACE_FILES) flow/check_floorplan.tcl \
	    flow/timing_report.tcl --settings $(BACKEND_SETTINGS) $(call lane_config,$(LANE_PLACE_KEYS)) \
	  --outputs $(BACKEND_RESULTS)/3_place.odb $(BACKEND_BUILD)/place_timing.txt -- \
	  '$(BACKEND_ORFS) do-3_1_place_gp_skip_io && \
	   cp $(BACKEND_RESULTS)/3_1_place_gp_skip_io.odb $(BACKEND_RESULTS)/3_2_place_iop.odb && \
	   $(BACKEND_ORFS) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	   REPORT_ODB=$(BACKEND_RESULTS)/3_place.odb $(OPENROAD) flow/cell_report.tcl > $(BACKEND_BUILD)/place_cells.txt && \
	   CHECK_FLOORPLAN_ODB=$(BACKEND_RESULTS)/2_floorplan.odb CHECK_ODB=$(BACKEND_RESULTS)/3_place.odb CHECK_LEGAL=1 \
	     CHECK_SETTINGS=flow/lane/config.mk $(OPENROAD) flow/check_floorplan.tcl > $(BACKEND_BUILD)/place_checks.txt && \
	   TIMING_ODB=$(BACKEND_RESULTS)/3_place.odb $(BACKEND_TIMING) > $(BACKEND_BUILD)/place_timing.txt'
	@grep -E '^(cells|logic|core)' $(BACKEND_BUILD)/place_cells.txt
	@grep -E 'chain|all checks' $(BACKEND_BUILD)/place_checks.txt
	@grep '^timing:' $(BACKEND_BUILD)/place_timing.txt | head -3

# Clock tree, SRAM clock taps and timing repair in the post-tree hook
.PHONY: backend-cts
backend-cts: backend-place
	@$(STAGE) backend-cts --stamp $(BACKEND_STAMPS)/cts.stamp \
	  --inputs $(BACKEND_STAMPS)/place.stamp flow/lane/cts.tcl flow/lane/cts_taps.tcl flow/lane/post_cts.tcl \
	    flow/scan_order.tcl \
	  --settings $(BACKEND_SETTINGS) $(call lane_config,$(BACKEND_CTS_KEYS)) \
	  --outputs $(BACKEND_RESULTS)/4_cts.odb -- \
	  '$(BACKEND_ORFS) do-4_1_cts do-4_cts && \
	   REPORT_ODB=$(BACKEND_RESULTS)/4_cts.odb $(OPENROAD) flow/cell_report.tcl > $(BACKEND_BUILD)/cts_cells.txt'
	@grep -E '^(cells|logic|core)' $(BACKEND_BUILD)/cts_cells.txt
	@grep -E 'cts_taps: (worst|[0-9]+ hold)' $(BACKEND_BUILD)/logs/asap7/rdo_lane/base/4_1_cts.log

# Global route with repair
.PHONY: backend-grt
backend-grt: backend-cts
	@$(STAGE) backend-grt --stamp $(BACKEND_STAMPS)/grt.stamp \
	  --inputs $(BACKEND_STAMPS)/cts.stamp --settings $(BACKEND_SETTINGS) $(call lane_config,$(BACKEND_ROUTE_KEYS)) \
	  --outputs $(BACKEND_RESULTS)/5_1_grt.odb -- '$(BACKEND_ORFS) do-5_1_grt'
	@grep -E '^Total ' $(BACKEND_BUILD)/logs/asap7/rdo_lane/base/5_1_grt.log | tail -1
	@grep -E '^(tns|worst slack) ' $(BACKEND_REPORTS)/5_global_route.rpt

# Detailed route and fill cells
.PHONY: backend-route
backend-route: backend-grt
	@$(STAGE) backend-route --stamp $(BACKEND_STAMPS)/route.stamp \
	  --inputs $(BACKEND_STAMPS)/grt.stamp --settings $(BACKEND_SETTINGS) $(call lane_config,$(BACKEND_FINAL_KEYS)) \
	  --outputs $(BACKEND_RESULTS)/5_route.odb -- \
	  '$(BACKEND_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc'

# Metal fill, final report with a SPEF per corner, and GDS
.PHONY: backend-final backend
backend-final: backend-route
	@$(STAGE) backend-final --stamp $(BACKEND_STAMPS)/final.stamp \
	  --inputs $(BACKEND_STAMPS)/route.stamp flow/lane/final.tcl \
	  --settings $(BACKEND_SETTINGS) $(call lane_config,$(BACKEND_FINAL_KEYS)) \
	  --outputs $(BACKEND_RESULTS)/6_final.odb $(BACKEND_RESULTS)/6_final.gds -- \
	  '$(BACKEND_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && \
	   $(BACKEND_ORFS) do-gds && \
	   REPORT_ODB=$(BACKEND_RESULTS)/6_final.odb $(OPENROAD) flow/cell_report.tcl > $(BACKEND_BUILD)/final_cells.txt'
	@grep -E '^(cells|logic|core)' $(BACKEND_BUILD)/final_cells.txt
	@cat $(BACKEND_REPORTS)/6_lane_timing.rpt | head -4

backend: backend-final

# Views for the top, each corner in a session of its own, from the flow's
# constraints without their driving cell (the top counts its own drivers).
# Those constraints leave scan_en and test_mode free, so that the views keep
# the scan ports' arcs for the top's shift mode.
BACKEND_VIEWS := $(BACKEND_BUILD)/views
BACKEND_VIEW_RUN = VIEW_ODB=$(BACKEND_RESULTS)/6_final.odb VIEW_SPEF=$(BACKEND_RESULTS)/6_final.spef \
  VIEW_SDC=$(BACKEND_VIEWS)/rdo_lane_views.sdc $(OPENROAD) flow/views/lane_views.tcl

.PHONY: backend-views
backend-views: backend-final
	@mkdir -p $(BACKEND_VIEWS)
	@$(STAGE) backend-views --stamp $(BACKEND_STAMPS)/views.stamp \
	  --inputs $(BACKEND_STAMPS)/final.stamp flow/views/lane_views.tcl flow/lane/rdo_lane_flow.sdc \
	  --outputs $(BACKEND_VIEWS)/rdo_lane.lef $(BACKEND_VIEWS)/rdo_lane.gds $(BACKEND_VIEWS)/rdo_lane_slow.lib \
	    $(BACKEND_VIEWS)/rdo_lane_typical.lib $(BACKEND_VIEWS)/rdo_lane_fast.lib -- \
	  'grep -v "^set_driving_cell" flow/lane/rdo_lane_flow.sdc > $(BACKEND_VIEWS)/rdo_lane_views.sdc && \
	   VIEW_CORNER=slow VIEW_LIBS="$(SLOW_LIBS)" VIEW_LEF=$(BACKEND_VIEWS)/rdo_lane.lef \
	     VIEW_LIB=$(BACKEND_VIEWS)/rdo_lane_slow.lib $(BACKEND_VIEW_RUN) && \
	   VIEW_CORNER=typical VIEW_LIBS="$(TYPICAL_LIBS)" VIEW_LEF= \
	     VIEW_LIB=$(BACKEND_VIEWS)/rdo_lane_typical.lib $(BACKEND_VIEW_RUN) && \
	   VIEW_CORNER=fast VIEW_LIBS="$(FAST_LIBS)" VIEW_LEF= \
	     VIEW_LIB=$(BACKEND_VIEWS)/rdo_lane_fast.lib $(BACKEND_VIEW_RUN) && \
	   cp $(BACKEND_RESULTS)/6_final.gds $(BACKEND_VIEWS)/rdo_lane.gds'
	@ls -l $(BACKEND_VIEWS)

# Whole sign-off on the routed lane
BACKEND_SIGNOFF ?= $(BACKEND_BUILD)/signoff
.PHONY: backend-signoff
backend-signoff: backend-final
	$(SIGNOFF) run signoff/rdo_lane.toml --out $(BACKEND_SIGNOFF)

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

# Supply feed points of the lane's IR run, where the top's M7 straps cross
# the lane's M6 pins. signoff/rdo_lane.sources.toml is committed, so rerun
# this after a change of either grid.
.PHONY: lane-ir-sources
lane-ir-sources:
	SOURCES_TOP_ODB=$(TOP_BUILD)/floorplan.odb SOURCES_OUT=signoff/rdo_lane.sources.toml \
	  $(OPENROAD) flow/lane/ir_sources.tcl
