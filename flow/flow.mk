# Cuero-RDO implementation targets

PYTHON ?= python3
SIGNOFF ?= signoff
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STAGE := $(PYTHON) flow/stage.py

# Macro list
MACRO_LIST := build/macros/asap7_macros.mk

.PHONY: macro-list
macro-list:
	@$(STAGE) macro-list --stamp build/macros/macro_list.stamp \
	  --inputs flow/macros/macro_list.py --settings "$(PLATFORM_DIR)" "$(wildcard $(PLATFORM_DIR)/lef/fakeram*.lef)" \
	  --outputs $(MACRO_LIST) -- \
	  $(PYTHON) flow/macros/macro_list.py --platform $(PLATFORM_DIR) --use fakeram_256x64 --out $(MACRO_LIST)

# Lane settings
LANE_BUILD := build/rdo_lane
LANE_RESULTS := $(LANE_BUILD)/results/asap7/rdo_lane/base
LANE_STAMPS := $(LANE_BUILD)/stamps
LANE_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/rdo_lane.json"))["files"]))')
LANE_FLOW_FILES := flow/lane/rdo_lane.sdc flow/lane/rdo_lane_flow.sdc $(MACRO_LIST)
LANE_SYNTH_KEYS := DESIGN|VERILOG|SDC|ADDITIONAL|CORNER|SLOW|FAST|ASAP7|SYNTH|ADDER|ABC
LANE_FLOORPLAN_KEYS := LANE_(WIDTH|HEIGHT|MARGIN|ENGINE|LOW|BAND|SIDE)|DIE_|CORE_|FOOTPRINT|POST_FLOORPLAN|MACRO_ROWS|TAPCELL|PDN|IO_PLACER|M[AI][XN]_ROUTING
LANE_PLACE_KEYS := PLACE_DENSITY|GPL_|HOLD_SLACK|SETUP_SLACK|SLEW_MARGIN|CAP_MARGIN|POST_GLOBAL_PLACE|POST_RESIZE|POST_DETAIL_PLACE|SCAN_
LANE_PLACE_FILES := flow/scan_stitch.tcl flow/connect_supplies.tcl
lane_config = "$$(grep -E '^export ($(1))' flow/lane/config.mk)"
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
LANE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk \
  WORK_HOME=$(CURDIR)/$(LANE_BUILD) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(LANE_DONT_USE)"
LANE_SETTINGS = "threads=$(FLOW_THREADS)" "dont_use=$(LANE_DONT_USE)" "orfs=$(FLOW_HOME)"
SLOW_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
FAST_LIBS = $(filter-out %_250407.lib.gz,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_FF_nldm_2*.lib*)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
OPENROAD := openroad -no_init -threads $(FLOW_THREADS) -exit
LANE_TIMING = TIMING_SDC=flow/lane/rdo_lane.sdc TIMING_LIBS="$(SLOW_LIBS)" TIMING_FAST_LIBS="$(FAST_LIBS)" \
  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) flow/timing_report.tcl

# Lane synthesis, with the withdrawn-macro check on its netlist
.PHONY: lane-synth
lane-synth: macro-list
	@$(STAGE) lane-synth --stamp $(LANE_STAMPS)/synth.stamp \
	  --inputs $(LANE_RTL) $(LANE_FLOW_FILES) flow/lane/synth_keep.tcl \
	  --settings $(LANE_SETTINGS) $(call lane_config,$(LANE_SYNTH_KEYS)) \
	  --outputs $(LANE_RESULTS)/1_synth.odb -- \
	  '$(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth'
	$(PYTHON) flow/macros/check_withdrawn.py $(LANE_RESULTS)/1_2_yosys.v

# Lane outline: cells at their scan size, taps and SRAMs fill 53% of the
# core, whose height holds four SRAM bands and the strip under the spine.
# Taps take 0.29% of the core at the kit's 25 um distance.
LANE_OUTLINE := REPORT_UTILIZATION=0.53 REPORT_TAP_SHARE=0.0029 REPORT_CORE_HEIGHT=181.98 REPORT_MARGIN=1.08
.PHONY: lane-outline
lane-outline: lane-synth
	@$(STAGE) lane-outline --stamp $(LANE_STAMPS)/outline.stamp \
	  --inputs $(LANE_STAMPS)/synth.stamp flow/cell_report.tcl --settings $(LANE_OUTLINE) \
	  --outputs $(LANE_BUILD)/synth_cells.txt -- \
	  '$(LANE_OUTLINE) REPORT_ODB=$(LANE_RESULTS)/1_synth.odb $(OPENROAD) flow/cell_report.tcl \
	     > $(LANE_BUILD)/synth_cells.txt'
	@grep -E '^(cells|logic|slvt|outline)' $(LANE_BUILD)/synth_cells.txt

# Lane floorplan: the die width comes from the synthesized area (cell_report).
# Macros, pins and taps are placed in the floorplan step, so the macro placer
# step is replaced by a copy of its input.
LANE_DERIVED_WIDTH = awk '$$1 == "outline" { print $$9 }' $(LANE_BUILD)/synth_cells.txt
.PHONY: lane-floorplan
lane-floorplan: lane-outline
	@LANE_WIDTH=$$($(LANE_DERIVED_WIDTH)) $(STAGE) lane-floorplan --stamp $(LANE_STAMPS)/floorplan.stamp \
	  --inputs $(LANE_STAMPS)/synth.stamp $(LANE_BUILD)/synth_cells.txt $(LANE_FLOW_FILES) flow/lane/floorplan.tcl \
	    flow/scan_swap.tcl flow/lane/pdn.tcl --settings $(LANE_SETTINGS) $(call lane_config,$(LANE_FLOORPLAN_KEYS)) \
	  --outputs $(LANE_BUILD)/floorplan.odb $(LANE_BUILD)/floorplan_cells.txt -- \
	  '$(LANE_ORFS) do-2_1_floorplan && \
	   cp $(LANE_RESULTS)/2_1_floorplan.odb $(LANE_RESULTS)/2_2_floorplan_macro.odb && \
	   $(LANE_ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc && \
	   cp $(LANE_RESULTS)/2_floorplan.odb $(LANE_BUILD)/floorplan.odb && \
	   REPORT_ODB=$(LANE_BUILD)/floorplan.odb $(OPENROAD) flow/cell_report.tcl > $(LANE_BUILD)/floorplan_cells.txt'
	@grep -E '^(cells|logic|slvt|core)' $(LANE_BUILD)/floorplan_cells.txt

# Lane placement, then its timing at SS. The pins were placed with the
# floorplan, so the pin placer step is replaced by a copy of its input.
.PHONY: lane-place
lane-place: lane-floorplan
	@$(STAGE) lane-place --stamp $(LANE_STAMPS)/place.stamp \
	  --inputs $(LANE_STAMPS)/floorplan.stamp $(LANE_FLOW_FILES) $(LANE_PLACE_FILES) \
	  --settings $(LANE_SETTINGS) $(call lane_config,$(LANE_PLACE_KEYS)) \
	  --outputs $(LANE_BUILD)/placed.odb $(LANE_BUILD)/placed_timing.txt -- \
	  '$(LANE_ORFS) do-3_1_place_gp_skip_io && \
	   cp $(LANE_RESULTS)/3_1_place_gp_skip_io.odb $(LANE_RESULTS)/3_2_place_iop.odb && \
	   $(LANE_ORFS) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	   cp $(LANE_RESULTS)/3_place.odb $(LANE_BUILD)/placed.odb && \
	   REPORT_ODB=$(LANE_BUILD)/placed.odb $(OPENROAD) flow/cell_report.tcl > $(LANE_BUILD)/placed_cells.txt && \
	   TIMING_ODB=$(LANE_BUILD)/placed.odb $(LANE_TIMING) > $(LANE_BUILD)/placed_timing.txt'
	@grep -E '^(cells|logic|slvt|core|timing:|wns|tns)' $(LANE_BUILD)/placed_cells.txt $(LANE_BUILD)/placed_timing.txt

# CI subset: the lane through global placement, held to its constraints,
# macros and supplies
.PHONY: lane-ci
lane-ci: lane-floorplan
	@$(STAGE) lane-global-place --stamp $(LANE_STAMPS)/global_place.stamp \
	  --inputs $(LANE_STAMPS)/floorplan.stamp $(LANE_FLOW_FILES) $(LANE_PLACE_FILES) \
	  --settings $(LANE_SETTINGS) $(call lane_config,$(LANE_PLACE_KEYS)) \
	  --outputs $(LANE_RESULTS)/3_3_place_gp.odb -- \
	  '$(LANE_ORFS) do-3_1_place_gp_skip_io && \
	   cp $(LANE_RESULTS)/3_1_place_gp_skip_io.odb $(LANE_RESULTS)/3_2_place_iop.odb && \
	   $(LANE_ORFS) do-3_3_place_gp'
	CHECK_ODB=$(LANE_RESULTS)/3_3_place_gp.odb CHECK_SDC=flow/lane/rdo_lane.sdc CHECK_LIBS="$(SLOW_LIBS)" \
	  $(OPENROAD) flow/ci_check.tcl

# Checks on the lane's netlist and layout, and on bad inputs that they must
# fail: a macro list with the withdrawn shape, a turned SRAM, a routing layer
# above M6, a scan flop with an open SI and a constraint that matches nothing. $(1) is the placed database that the
# checks read, and $(2) sets CHECK_LEGAL where its cells are legalized.
LANE_BAD := $(LANE_BUILD)/bad_inputs
define lane_checks
	$(PYTHON) flow/macros/check_withdrawn.py $(LANE_RESULTS)/1_2_yosys.v
	@if $(PYTHON) flow/macros/check_withdrawn.py tests/cases/withdrawn_macro.v; then \
	  echo "check_withdrawn passed a netlist with the withdrawn macro"; exit 1; \
	else echo "check_withdrawn: fails on tests/cases/withdrawn_macro.v as it must"; fi
	CHECK_FLOORPLAN_ODB=$(LANE_BUILD)/floorplan.odb CHECK_ODB=$(1) $(2) \
	  CHECK_SETTINGS=flow/lane/config.mk $(OPENROAD) flow/check_floorplan.tcl
	mkdir -p $(LANE_BAD)
	@if $(PYTHON) flow/macros/macro_list.py --platform $(PLATFORM_DIR) --use fakeram_256x64 fakeram_256x128 \
	  --out $(LANE_BAD)/macro_list.mk > $(LANE_BAD)/macro_list.log 2>&1; \
	  then echo "macro_list passed a list with the withdrawn 256x128 shape"; exit 1; fi
	grep "fakeram_256x128 is withdrawn" $(LANE_BAD)/macro_list.log
	BAD_INPUT_ODB=$(1) BAD_OUTPUT_ODB=$(LANE_BAD)/turned_sram.odb $(OPENROAD) flow/bad_floorplan.tcl
	sed 's/^export MAX_ROUTING_LAYER = M6/export MAX_ROUTING_LAYER = M7/' flow/lane/config.mk > $(LANE_BAD)/config.mk
	@if CHECK_FLOORPLAN_ODB=$(LANE_BUILD)/floorplan.odb CHECK_ODB=$(LANE_BAD)/turned_sram.odb $(2) \
	  CHECK_SETTINGS=flow/lane/config.mk $(OPENROAD) flow/check_floorplan.tcl > $(LANE_BAD)/turned_sram.log; \
	  then echo "check_floorplan passed a turned SRAM"; exit 1; fi
	grep FAIL $(LANE_BAD)/turned_sram.log
	@if CHECK_FLOORPLAN_ODB=$(LANE_BUILD)/floorplan.odb CHECK_ODB=$(1) \
	  CHECK_SETTINGS=$(LANE_BAD)/config.mk $(OPENROAD) flow/check_floorplan.tcl > $(LANE_BAD)/wrong_layer.log; \
	  then echo "check_floorplan passed a routing layer above M6"; exit 1; fi
	grep FAIL $(LANE_BAD)/wrong_layer.log
	BAD_KIND=scan BAD_INPUT_ODB=$(1) BAD_OUTPUT_ODB=$(LANE_BAD)/open_scan.odb $(OPENROAD) flow/bad_floorplan.tcl
	@if CHECK_FLOORPLAN_ODB=$(LANE_BUILD)/floorplan.odb CHECK_ODB=$(LANE_BAD)/open_scan.odb $(2) \
	  CHECK_SETTINGS=flow/lane/config.mk $(OPENROAD) flow/check_floorplan.tcl > $(LANE_BAD)/open_scan.log; \
	  then echo "check_floorplan passed a scan flop with an open SI"; exit 1; fi
	grep FAIL $(LANE_BAD)/open_scan.log
	@if CHECK_ODB=$(1) CHECK_SDC=tests/cases/unmatched_constraint.sdc CHECK_LIBS="$(SLOW_LIBS)" \
	  $(OPENROAD) flow/ci_check.tcl > $(LANE_BAD)/unmatched_constraint.log; \
	  then echo "ci_check passed a constraint that matches nothing"; exit 1; fi
	grep FAIL $(LANE_BAD)/unmatched_constraint.log
	@echo "lane checks: every check passed on the lane and failed on its bad input"
endef

.PHONY: lane-checks
lane-checks: lane-place
	$(call lane_checks,$(LANE_BUILD)/placed.odb,CHECK_LEGAL=1)

# The same checks on the CI subset's global placement
.PHONY: lane-ci-checks
lane-ci-checks: lane-ci
	$(call lane_checks,$(LANE_RESULTS)/3_3_place_gp.odb)

# Early sign-off of the lane (on the CI subset's global placement) and of the
# top (on its synthesized netlist)
LANE_EARLY_ODB ?= $(LANE_RESULTS)/3_3_place_gp.odb

.PHONY: lane-early
lane-early: lane-ci
	$(SIGNOFF) run signoff/rdo_lane.toml --early $(LANE_EARLY_ODB) --out $(LANE_BUILD)/early

.PHONY: top-early
top-early: top-synth
	$(SIGNOFF) run signoff/cuero_rdo.toml --early $(TOP_BUILD)/synth.v --out $(TOP_BUILD)/early

# Layout snapshots, reduced to 32 colours to stay small. $(1) is the build
# folder.
define snapshots
	mkdir -p $(1)/images
	for stage in floorplan placed; do \
	  SNAPSHOT_ODB=$(1)/$$stage.odb SNAPSHOT_POWER=0 SNAPSHOT_WIDTH=1000 \
	  SNAPSHOT_PNG=$(1)/images/$$stage.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $(FLOW_THREADS) flow/snapshot.tcl || exit 1; \
	  convert $(1)/images/$$stage.png -colors 32 PNG8:$(1)/images/$$stage.png || exit 1; \
	done
	ls -l $(1)/images/floorplan.png $(1)/images/placed.png
endef

.PHONY: lane-images
lane-images:
	$(call snapshots,$(LANE_BUILD))

# Lane views for the top: abstract from the placed lane, and one timing view
# per corner, each in a session of its own (estimates before the clock tree)
LANE_VIEWS := $(LANE_BUILD)/views
TYPICAL_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*.lib*) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
LANE_VIEW_RUN = VIEW_ODB=$(LANE_BUILD)/placed.odb VIEW_SDC=$(LANE_VIEWS)/rdo_lane_views.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
  $(OPENROAD) flow/lane/write_views.tcl

.PHONY: lane-views
lane-views: lane-place
	@mkdir -p $(LANE_VIEWS)
	@$(STAGE) lane-views --stamp $(LANE_STAMPS)/views.stamp \
	  --inputs $(LANE_STAMPS)/place.stamp flow/lane/write_views.tcl flow/lane/rdo_lane.sdc \
	  --outputs $(LANE_VIEWS)/rdo_lane.lef $(LANE_VIEWS)/rdo_lane_fast.lib -- \
	  'grep -v "^set_driving_cell" flow/lane/rdo_lane.sdc > $(LANE_VIEWS)/rdo_lane_views.sdc && \
	   VIEW_CORNER=slow VIEW_LIBS="$(SLOW_LIBS)" VIEW_LEF=$(LANE_VIEWS)/rdo_lane.lef \
	     VIEW_LIB=$(LANE_VIEWS)/rdo_lane_slow.lib $(LANE_VIEW_RUN) && \
	   VIEW_CORNER=typical VIEW_LIBS="$(TYPICAL_LIBS)" VIEW_LEF= \
	     VIEW_LIB=$(LANE_VIEWS)/rdo_lane_typical.lib $(LANE_VIEW_RUN) && \
	   VIEW_CORNER=fast VIEW_LIBS="$(FAST_LIBS)" VIEW_LEF= \
	     VIEW_LIB=$(LANE_VIEWS)/rdo_lane_fast.lib $(LANE_VIEW_RUN)'

# Top settings
TOP_BUILD := build/cuero_rdo
TOP_RESULTS := $(TOP_BUILD)/results/asap7/cuero_rdo/base
TOP_STAMPS := $(TOP_BUILD)/stamps
# The top is built on the routed lane's views (backend-views)
TOP_LANE_VIEWS ?= $(BACKEND_VIEWS)
TOP_SETTINGS = "dont_use=$(LANE_DONT_USE)" "orfs=$(FLOW_HOME)" "views=$(TOP_LANE_VIEWS)"
TOP_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/cuero_rdo.json"))["files"]))')
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_BUILD) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(LANE_DONT_USE)" \
  LANE_VIEWS=$(abspath $(TOP_LANE_VIEWS))
TOP_SYNTH_KEYS := DESIGN|VERILOG|SDC|SYNTH|ADDER|ABC|CORNER|SLOW|FAST|ASAP7|ADDITIONAL|LANE_VIEWS
TOP_FLOORPLAN_KEYS := TOP_(MARGIN|[A-Z]+_STRIP|SPINE|CHANNEL|REGION|LANE_HALO|SRAM)|DIE_|CORE_|FOOTPRINT|POST_FLOORPLAN|MACRO_ROWS|TAPCELL|PDN|M[AI][XN]_ROUTING
TOP_GLOBAL_PLACE_KEYS := PLACE_DENSITY|GPL_|(PRE|POST)_GLOBAL_PLACE|DONT_BUFFER|SCAN_|TOP_SCAN|TOP_RESET|TOP_TEST|TOP_ISLAND
TOP_PLACE_KEYS := HOLD_SLACK|SETUP_SLACK|SLEW_MARGIN|CAP_MARGIN|(PRE|POST)_RESIZE|TOP_DROP|DETAIL_PLACEMENT|POST_DETAIL_PLACE|TOP_REPAIR
top_config = "$$(grep -E '^export ($(1))' flow/top/config.mk)"
TOP_TIMING = TIMING_SDC=flow/top/cuero_rdo.sdc TIMING_LIBS="$(SLOW_LIBS) $(TOP_LANE_VIEWS)/rdo_lane_slow.lib" \
  TIMING_FAST_LIBS="$(FAST_LIBS) $(TOP_LANE_VIEWS)/rdo_lane_fast.lib" PLATFORM_DIR=$(PLATFORM_DIR) \
  $(OPENROAD) flow/timing_report.tcl

# Top synthesis, with the lanes as black boxes
.PHONY: top-synth
top-synth: macro-list
	@$(STAGE) top-synth --stamp $(TOP_STAMPS)/synth.stamp \
	  --inputs $(TOP_RTL) flow/top/cuero_rdo.sdc flow/top/cuero_rdo_flow.sdc flow/top/synth_keep.tcl flow/top/strip_block_parameters.py \
	    $(MACRO_LIST) --settings $(TOP_SETTINGS) $(call top_config,$(TOP_SYNTH_KEYS)) \
	  --outputs $(TOP_RESULTS)/1_2_yosys.v -- \
	  '$(TOP_ORFS) do-yosys-canonicalize do-yosys && \
	   $(PYTHON) flow/top/strip_block_parameters.py $(TOP_RESULTS)/1_2_yosys.v rdo_lane'
	$(PYTHON) flow/macros/check_withdrawn.py $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v

# Top floorplan from the lane abstract, with the unit regions
.PHONY: top-floorplan
top-floorplan: top-synth
	@$(STAGE) top-floorplan --stamp $(TOP_STAMPS)/floorplan.stamp \
	  --inputs $(TOP_STAMPS)/synth.stamp $(TOP_LANE_VIEWS)/rdo_lane.lef $(TOP_LANE_VIEWS)/rdo_lane_slow.lib \
	    $(TOP_LANE_VIEWS)/rdo_lane_fast.lib flow/top/floorplan.tcl flow/top/regions.tcl \
	    flow/top/pdn.tcl flow/scan_swap.tcl --settings $(TOP_SETTINGS) $(call top_config,$(TOP_FLOORPLAN_KEYS)) \
	  --outputs $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/floorplan_cells.txt -- \
	  '$(TOP_ORFS) do-1_synth do-2_1_floorplan && \
	   cp $(TOP_RESULTS)/2_1_floorplan.odb $(TOP_RESULTS)/2_2_floorplan_macro.odb && \
	   $(TOP_ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc && \
	   cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/floorplan.odb && \
	   REPORT_ODB=$(TOP_BUILD)/floorplan.odb $(OPENROAD) flow/cell_report.tcl > $(TOP_BUILD)/floorplan_cells.txt'
	@grep -E '^(cells|logic|slvt|core)' $(TOP_BUILD)/floorplan_cells.txt

# Top global placement, shared by top-place and top-ci. The pins were placed
# with the floorplan, so the pin placer step is replaced by a copy.
.PHONY: top-global-place
top-global-place: top-floorplan
	@$(STAGE) top-global-place --stamp $(TOP_STAMPS)/global_place.stamp \
	  --inputs $(TOP_STAMPS)/floorplan.stamp flow/top/blockages.tcl flow/top/global_place.tcl flow/top/pre_global_place.tcl \
	    flow/scan_stitch.tcl --settings $(TOP_SETTINGS) $(call top_config,$(TOP_GLOBAL_PLACE_KEYS)) \
	  --outputs $(TOP_RESULTS)/3_3_place_gp.odb -- \
	  '$(TOP_ORFS) do-3_1_place_gp_skip_io && \
	   cp $(TOP_RESULTS)/3_1_place_gp_skip_io.odb $(TOP_RESULTS)/3_2_place_iop.odb && \
	   $(TOP_ORFS) do-3_3_place_gp && \
	   cp $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_BUILD)/global_placed.odb'

# Top placement: repair, detailed placement and timing at SS against the
# lanes' placement views
.PHONY: top-place
top-place: top-global-place
	@$(STAGE) top-place --stamp $(TOP_STAMPS)/place.stamp \
	  --inputs $(TOP_STAMPS)/global_place.stamp flow/top/repair.tcl flow/top/lane_drops.tcl flow/top/resize.tcl flow/connect_supplies.tcl flow/timing_report.tcl \
	  --settings $(TOP_SETTINGS) $(call top_config,$(TOP_PLACE_KEYS)) \
	  --outputs $(TOP_BUILD)/placed.odb $(TOP_BUILD)/placed_timing.txt -- \
	  '$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	   cp $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/placed.odb && \
	   REPORT_ODB=$(TOP_BUILD)/placed.odb $(OPENROAD) flow/cell_report.tcl > $(TOP_BUILD)/placed_cells.txt && \
	   TIMING_ODB=$(TOP_BUILD)/placed.odb $(TOP_TIMING) > $(TOP_BUILD)/placed_timing.txt'
	@grep -E '^(cells|logic|slvt|core|timing:|wns|tns)' $(TOP_BUILD)/placed_cells.txt $(TOP_BUILD)/placed_timing.txt

# CI subset of the top: global placement, held to its constraints, macros
# and supplies
.PHONY: top-ci
top-ci: top-global-place
	CHECK_ODB=$(TOP_RESULTS)/3_3_place_gp.odb CHECK_SDC=flow/top/cuero_rdo.sdc \
	  CHECK_LIBS="$(SLOW_LIBS) $(TOP_LANE_VIEWS)/rdo_lane_slow.lib" $(OPENROAD) flow/ci_check.tcl

.PHONY: top-images
top-images:
	$(call snapshots,$(TOP_BUILD))

# Hand-off views of both levels from their final databases, with a manifest
# of each. HANDOFF_LANE_RUN and HANDOFF_TOP_RUN name the runs that built
# them.
HANDOFF_LANE_RUN ?= unnamed
HANDOFF_TOP_RUN ?= unnamed
.PHONY: handoff
handoff: backend-views lane-handoff top-views
	$(PYTHON) flow/handoff.py --level rdo_lane --views $(BACKEND_VIEWS) --run $(HANDOFF_LANE_RUN) \
	  --sdc func flow/lane/rdo_lane.sdc --sdc shift flow/lane/rdo_lane_shift.sdc
	$(PYTHON) flow/handoff.py --level cuero_rdo --views $(TOP_VIEWS) --run $(HANDOFF_TOP_RUN) \
	  --sdc func flow/top/cuero_rdo.sdc --sdc shift flow/top/cuero_rdo_shift.sdc

# Hold buffers of the routed lane and top by class
HOLD_LANE_ODB ?= $(BACKEND_RESULTS)/6_final.odb
HOLD_TOP_ODB ?= $(TOP_BUILD)/final.odb
HOLD_RUN = openroad -no_init -threads 1 -exit flow/hold_buffers.tcl

.PHONY: hold-buffers
hold-buffers:
	HOLD_ODB=$(HOLD_LANE_ODB) HOLD_LEVEL=lane $(HOLD_RUN)
	HOLD_ODB=$(HOLD_TOP_ODB) HOLD_LEVEL=top $(HOLD_RUN)
