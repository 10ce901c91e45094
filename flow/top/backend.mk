# cuero_rdo back end

# Back-end settings
# TOP_BE_CPUS pins the run to a set of cores (taskset list), with
# FLOW_THREADS threads.
TOP_BE_CPUS ?=
TOP_BE_PIN = $(if $(TOP_BE_CPUS),taskset -c $(TOP_BE_CPUS))
TOP_LANE_GDS ?= $(TOP_LANE_VIEWS)/rdo_lane.gds
TOP_BE_ORFS = $(TOP_BE_PIN) $(TOP_ORFS) TOP_LANE_GDS=$(abspath $(TOP_LANE_GDS))
TOP_BE_CELLS = REPORT_ODB=$(TOP_RESULTS)/$(1).odb $(OPENROAD) flow/cell_report.tcl | tee $(TOP_BUILD)/$(2)_cells.txt

# Clock tree: the tree builder's tree, the lane trunk, the balance delays and
# timing repair in the post-tree hook
.PHONY: top-cts
top-cts:
	$(TOP_BE_ORFS) do-4_1_cts do-4_cts
	$(call TOP_BE_CELLS,4_cts,cts)

# Global route with repair and antenna repair
.PHONY: top-grt
top-grt:
	$(TOP_BE_ORFS) do-5_1_grt
	$(call TOP_BE_CELLS,5_1_grt,grt)

# Detailed route on M2 to M7, then fill cells
.PHONY: top-route
top-route:
	$(TOP_BE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Repair of the routed database on extracted wires (eco.tcl): the routed
# database is kept as 5_route_routed.odb and the repaired one takes its
# place for the final stages. Each extraction runs in a session of its own,
# before the repair and after it. The stage fails when OpenROAD does: its log
# once went through tee, which hid the detailed router's crash in top_be_11.
TOP_ECO_THREADS ?= $(FLOW_THREADS)
TOP_ECO_END_ITERATION ?= 3
# swap: Vt flavours only, on the routed wires; route: repair with buffers
# and sizing, then route the changed nets again
TOP_ECO_MODE ?= swap
# Setup uncertainty at the lanes' clock pins in the ECO, in ps: the clock's
# 40 ps and 60 ps for the lane views' scalar input arcs, which flat timing
# of release_6 read up to 55 ps late on a slow edge (eco.tcl). Empty leaves
# the clock's own.
TOP_ECO_LANE_SETUP_UNCERTAINTY ?= 100
# Pins whose slew at SS exceeds this, in ps, get a faster flavour on their
# driver (eco.tcl). Empty leaves them.
TOP_ECO_SLEW_SWAP_LIMIT ?= 300
TOP_ECO_EXTRACT = ECO_EXTRACT_IN=$(1) ECO_EXTRACT_SPEF=$(2) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  $(TOP_BE_PIN) $(OPENROAD) flow/top/eco_extract.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }
TOP_ECO_RUN = ECO_SWAPS=$(TOP_BUILD)/eco_swaps.txt \
  ECO_SDC=flow/top/cuero_rdo_flow.sdc ECO_SLOW_LIBS="$(SLOW_LIBS) $(TOP_LANE_VIEWS)/rdo_lane_slow.lib" \
  ECO_FAST_LIBS="$(FAST_LIBS) $(TOP_LANE_VIEWS)/rdo_lane_fast.lib" ECO_DONT_USE="$(LANE_DONT_USE)" \
  ECO_DRC_REPORT=$(TOP_BUILD)/eco_drc.rpt ECO_THREADS=$(TOP_ECO_THREADS) ECO_END_ITERATION=$(TOP_ECO_END_ITERATION) \
  ECO_LANE_SETUP_UNCERTAINTY=$(TOP_ECO_LANE_SETUP_UNCERTAINTY) ECO_SLEW_SWAP_LIMIT=$(TOP_ECO_SLEW_SWAP_LIMIT) \
  ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 ECO_SETUP_PASSES=10 ECO_HOLD_MARGIN=5 ECO_HOLD_PASSES=5 ECO_HOLD_SETUP_ROOM=30 ECO_SETUP_HOLD_ROOM=15 \
  TOP_MAX_DISPLACEMENT="3000 400" TOP_M2_ADJUSTMENT=0.20 TOP_UPPER_LAYER_ADJUSTMENT=0.05 PLATFORM_DIR=$(PLATFORM_DIR) \
  ECO_FILL_CELLS="FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL" \
  $(TOP_BE_PIN) $(OPENROAD) flow/top/eco.tcl
.PHONY: top-eco
top-eco:
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_routed.odb
	$(call TOP_ECO_EXTRACT,$(TOP_RESULTS)/5_route_routed.odb,$(TOP_BUILD)/eco_before.spef,$(TOP_BUILD)/eco_extract_before.log)
	ECO_IN=$(TOP_RESULTS)/5_route_routed.odb ECO_OUT=$(TOP_RESULTS)/5_route.odb ECO_MODE=$(TOP_ECO_MODE) \
	  ECO_SPEF=$(TOP_BUILD)/eco_before.spef ECO_LOG=$(TOP_BUILD)/eco.log $(TOP_ECO_RUN) > $(TOP_BUILD)/eco.log 2>&1 || \
	  { tail -20 $(TOP_BUILD)/eco.log; cp $(TOP_RESULTS)/5_route_routed.odb $(TOP_RESULTS)/5_route.odb; \
	    echo "top-eco: the ECO failed, see $(TOP_BUILD)/eco.log; 5_route.odb is the routed database again"; exit 1; }
	if [ $(TOP_ECO_MODE) = swap ]; then \
	  ECO_IN=$(TOP_RESULTS)/5_route_routed.odb ECO_OUT=$(TOP_RESULTS)/5_route.odb ECO_SWAPS=$(TOP_BUILD)/eco_swaps.txt \
	    $(TOP_BE_PIN) $(OPENROAD) flow/top/eco_apply.tcl > $(TOP_BUILD)/eco_apply.log 2>&1 || \
	  { tail -20 $(TOP_BUILD)/eco_apply.log; cp $(TOP_RESULTS)/5_route_routed.odb $(TOP_RESULTS)/5_route.odb; \
	    echo "top-eco: applying the swaps failed, see $(TOP_BUILD)/eco_apply.log"; exit 1; }; \
	  grep -E '^eco:' $(TOP_BUILD)/eco_apply.log; fi
	$(call TOP_ECO_EXTRACT,$(TOP_RESULTS)/5_route.odb,$(TOP_BUILD)/eco_after.spef,$(TOP_BUILD)/eco_extract_after.log)
	ECO_IN=$(TOP_RESULTS)/5_route.odb ECO_MODE=report ECO_SPEF=$(TOP_BUILD)/eco_after.spef \
	  $(TOP_ECO_RUN) > $(TOP_BUILD)/eco_after.log 2>&1 || { tail -20 $(TOP_BUILD)/eco_after.log; exit 1; }
	grep -E '^eco:' $(TOP_BUILD)/eco.log $(TOP_BUILD)/eco_after.log

# Metal fill, final report with a SPEF per corner, GDS with the lanes merged
.PHONY: top-final
top-final:
	$(TOP_BE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TOP_BE_ORFS) do-gds
	NAMES_ODB=$(TOP_RESULTS)/6_final.odb NAMES_VERILOG=$(TOP_RESULTS)/6_final.v NAMES_SPEF=$(TOP_RESULTS)/6_final.spef \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules $(TOP_BE_PIN) $(OPENROAD) flow/top/net_names.tcl
	cp $(TOP_RESULTS)/6_final.odb $(TOP_BUILD)/final.odb
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds
	$(call TOP_BE_CELLS,6_final,final)

.PHONY: top-backend
top-backend:
	$(MAKE) --no-print-directory top-cts
	$(MAKE) --no-print-directory top-grt
	$(MAKE) --no-print-directory top-route
	$(MAKE) --no-print-directory top-eco
	$(MAKE) --no-print-directory top-final

# Hand-off views of the top: GDS, LEF abstract, Liberty per corner, each in a
# session of its own, netlist, SPEF and constraints. The views' SDC has no
# driving cell, since the level above counts its own drivers.
TOP_VIEWS := $(TOP_BUILD)/views
TOP_VIEW_RUN = VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef \
  VIEW_SDC=$(TOP_VIEWS)/cuero_rdo_views.sdc $(TOP_BE_PIN) $(OPENROAD) flow/top/write_views.tcl
TOP_VIEW_LANE = $(TOP_LANE_VIEWS)/rdo_lane_$(1).lib

.PHONY: top-views
top-views:
	mkdir -p $(TOP_VIEWS)
	grep -v '^set_driving_cell' flow/top/cuero_rdo.sdc > $(TOP_VIEWS)/cuero_rdo_views.sdc
	VIEW_CORNER=slow VIEW_LIBS="$(SLOW_LIBS) $(call TOP_VIEW_LANE,slow)" VIEW_LEF=$(TOP_VIEWS)/cuero_rdo.lef \
	  VIEW_LIB=$(TOP_VIEWS)/cuero_rdo_slow.lib $(TOP_VIEW_RUN)
	VIEW_CORNER=typical VIEW_LIBS="$(TYPICAL_LIBS) $(call TOP_VIEW_LANE,typical)" VIEW_LEF= \
	  VIEW_LIB=$(TOP_VIEWS)/cuero_rdo_typical.lib $(TOP_VIEW_RUN)
	VIEW_CORNER=fast VIEW_LIBS="$(FAST_LIBS) $(call TOP_VIEW_LANE,fast)" VIEW_LEF= \
	  VIEW_LIB=$(TOP_VIEWS)/cuero_rdo_fast.lib $(TOP_VIEW_RUN)
	cp $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS)/cuero_rdo.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_VIEWS)/cuero_rdo.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_VIEWS)/cuero_rdo.spef
	cp flow/top/cuero_rdo.sdc $(TOP_VIEWS)/cuero_rdo.sdc
	ls -l $(TOP_VIEWS)

# The lane's netlist, SPEF and constraints beside the views that
# backend-views writes
TOP_LANE_HANDOFF ?= $(BACKEND_VIEWS)
TOP_LANE_RESULTS ?= $(BACKEND_RESULTS)

.PHONY: lane-handoff
lane-handoff:
	mkdir -p $(TOP_LANE_HANDOFF)
	cp $(TOP_LANE_RESULTS)/6_final.v $(TOP_LANE_HANDOFF)/rdo_lane.v
	cp $(TOP_LANE_RESULTS)/6_final.spef $(TOP_LANE_HANDOFF)/rdo_lane.spef
	cp flow/lane/rdo_lane.sdc $(TOP_LANE_HANDOFF)/rdo_lane.sdc
	ls -l $(TOP_LANE_HANDOFF)

# Whole sign-off on the final top. signoff/cuero_rdo.toml names the lane's
# views under build/rdo_lane_be/views, which backend-views writes.
TOP_SIGNOFF_CORES ?= $(FLOW_THREADS)

.PHONY: top-signoff
top-signoff:
	$(TOP_BE_PIN) $(SIGNOFF) run signoff/cuero_rdo.toml -j $(TOP_SIGNOFF_CORES) --out $(TOP_BUILD)/signoff

# Picture of the routed top, reduced to 32 colours to stay small
.PHONY: top-picture
top-picture:
	mkdir -p $(TOP_BUILD)/images
	PICTURE_ODB=$(TOP_BUILD)/final.odb PICTURE_PNG=$(TOP_BUILD)/images/routed.png PICTURE_WIDTH=1200 \
	  QT_QPA_PLATFORM=offscreen $(TOP_BE_PIN) openroad -no_init -threads 1 flow/top/picture.tcl
	convert $(TOP_BUILD)/images/routed.png -colors 32 PNG8:$(TOP_BUILD)/images/routed.png
	ls -l $(TOP_BUILD)/images/routed.png
