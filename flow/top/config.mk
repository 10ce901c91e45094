# cuero_rdo flow settings

TOP_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(realpath $(TOP_DIR)/../..)
MACRO_LIST ?= $(PROJECT_ROOT)/build/macros/asap7_macros.mk
include $(MACRO_LIST)

# Design, with the lanes as hardened blocks
export DESIGN_NAME = cuero_rdo
export DESIGN_NICKNAME = cuero_rdo
export PLATFORM = asap7
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/cuero_rdo.json))
# The flow's constraints leave the test controls free (cuero_rdo_flow.sdc)
export SDC_FILE = $(TOP_DIR)/cuero_rdo_flow.sdc
export SYNTH_BLACKBOXES = rdo_lane
export LANE_VIEWS ?= $(PROJECT_ROOT)/build/rdo_lane_be/views
export ADDITIONAL_LEFS = $(MACRO_LEFS) $(LANE_VIEWS)/rdo_lane.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(wildcard $(LANE_VIEWS)/rdo_lane_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(wildcard $(LANE_VIEWS)/rdo_lane_fast.lib)
export ASAP7_USE_VT ?= LVT RVT SLVT

# Synthesis, keeping the three units as modules so that the floorplan
# finds their cells by instance name. The flat flow is used, because the
# size threshold of the hierarchical one stops on the black-boxed lanes.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(TOP_DIR)/synth_keep.tcl
export ADDER_MAP_FILE =
export SYNTH_ARGS ?= -noabc

# Floorplan around the lane abstract
# The west strip and the channels are whole multiples of 0.432 um (sites
# and M4 tracks), so every lane starts on that grid and no channel is over
# 12 um. The side strips are twice the planned width, because the
# dispatcher's one-cycle decision and the collector's queues missed timing
# by over 2 ns when spread along a 13 um strip.
export TOP_MARGIN ?= 2.16
export TOP_WEST_STRIP ?= 30.24
export TOP_EAST_STRIP ?= 40
export TOP_NORTH_STRIP ?= 14
export TOP_SOUTH_STRIP ?= 12
# The spine carries the commit bus west from the collector's end and the
# source data east through the column merges, about 300 nets across any cut
# of it; the group broadcast runs in the north and south strips.
export TOP_SPINE ?= 12
export TOP_CHANNEL ?= 11.664
LANE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(LANE_VIEWS)/rdo_lane.lef 2>/dev/null)
ifeq ($(LANE_SIZE),)
LANE_SIZE := 154.656 184.14
endif
export TOP_WIDTH := $(shell echo "2 * $(TOP_MARGIN) + $(TOP_WEST_STRIP) + 4 * $(word 1,$(LANE_SIZE)) + 3 * $(TOP_CHANNEL) + $(TOP_EAST_STRIP)" | bc)
export TOP_HEIGHT := $(shell echo "2 * $(TOP_MARGIN) + $(TOP_SOUTH_STRIP) + 2 * $(word 2,$(LANE_SIZE)) + $(TOP_SPINE) + $(TOP_NORTH_STRIP)" | bc)
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA := $(TOP_MARGIN) $(TOP_MARGIN) $(shell echo "$(TOP_WIDTH) - $(TOP_MARGIN)" | bc) $(shell echo "$(TOP_HEIGHT) - $(TOP_MARGIN)" | bc)
export FOOTPRINT_TCL = $(TOP_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_DIR)/regions.tcl
export TOP_REGION_DENSITY ?= 0.45
export TOP_SPINE_REGION_DENSITY ?= 0.3
export TOP_LANE_HALO ?= 2.16
export MACRO_ROWS_HALO_X = $(TOP_LANE_HALO)
export MACRO_ROWS_HALO_Y = $(TOP_LANE_HALO)
export TAPCELL_TCL = $(SCRIPTS_DIR)/noop.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export TOP_SRAM_STRAP_OFFSETS := 9.168 $(shell echo "$(word 1,$(LANE_SIZE)) - 9.712" | bc)

# Placement and routing
export PLACE_DENSITY ?= 0.55
# Timing-driven global placement removed the port buffers in its repair
# and diverged on the emptied test ports' region (GPL-0304). With the port
# buffers held through it, a probe placed to the end, but no top has been
# built with it yet, so the regions alone keep each unit together.
export GPL_TIMING_DRIVEN = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Hold repair keeps 10 ps for the step from estimated to extracted wires
export HOLD_SLACK_MARGIN = 10
# Repair keeps a fifth of the slew and capacitance limits in hand, as in
# the lane
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/global_place.tcl
export TOP_SCAN_STITCH ?= $(PROJECT_ROOT)/flow/scan_stitch.tcl
# Chains 4 and 5 are the top's own, one per clock. Bands of 10 um cross the
# die between the dispatcher and the collector 11 times, against 43 times
# at the lane's 2.16 um, for the least chain wire.
export SCAN_DOMAINS = clk:4 aclk:5
# The chains are stitched again once the tree is built (flow/scan_order.tcl)
export SCAN_ORDER_TCL = $(PROJECT_ROOT)/flow/scan_order.tcl
# The reset pin registers sit in the north strip, this fraction of the way
# from rst_n to their unit's strip (pre_global_place.tcl)
export TOP_RESET_PIN_FRACTION ?= 0.9
# The lanes' four scan outputs leave the spine through one strong buffer
# each (pre_global_place.tcl)
export TOP_SCAN_LAUNCH_CELL ?= BUFx12f_ASAP7_75t_L
export TOP_SCAN_LAUNCH_COUNT ?= 4
export TOP_SCAN_REPEATER_CELL ?= BUFx12f_ASAP7_75t_L
# The test ports' buffers stay within this distance of the outer test ports
export TOP_TEST_PORT_REACH ?= 15
# Rows kept halfway up each channel, in each lane row, for the buffers of
# wires that run up the channel; they open for the repair after global
# route (blockages.tcl, islands.tcl)
export TOP_ISLAND_ROWS ?= 8
export SCAN_STRIP_UM = 10
# Lane pins on a channel edge get a buffer at the channel's end
# (lane_drops.tcl)
export PRE_RESIZE_TCL = $(TOP_DIR)/lane_drops.tcl
export TOP_DROP_BUFFER ?= BUFx4_ASAP7_75t_R
export POST_RESIZE_TCL = $(TOP_DIR)/resize.tcl
# Buffers that repair drops over a lane row can only be legalized in the
# spine or a strip, up to half a lane height (about 92 um, 341 rows) away.
export TOP_MAX_DISPLACEMENT = 3000 400
export DETAIL_PLACEMENT_ARGS = -max_displacement {$(TOP_MAX_DISPLACEMENT)}
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/repair.tcl
export TOP_REPAIR_MARGIN ?= 20
export TOP_REPAIR_PASSES ?= 0

# Clock tree: a trunk from the clock pin to the spine with a tap per lane
# column and a root per strip, the tree builder's trees below the roots,
# then delay chains that balance the roots against the lanes' registers
# (clock_balance.tcl). TOP_LANE_INSERTION takes the middle of the lane
# view's clock tree arcs unless set in ps, and TOP_LANE_BALANCE = 0 leaves
# the lanes out of the balance.
export PRE_CTS_TCL = $(TOP_DIR)/cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl
export TOP_SDC = $(SDC_FILE)
export TOP_TRUNK_BUFFER ?= BUFx12_ASAP7_75t_L
export TOP_DELAY_BUFFER ?= BUFx4_ASAP7_75t_L
export TOP_DELAY_STAGE_PS ?= 20
export TOP_BALANCE_PASSES ?= 4
export TOP_UNTREED_GATE_SINKS ?= 40
export TOP_UNTREED_GATE ?= ICGx5
export TOP_UNTREED_GATE_VT ?= SL
export TOP_GATE_GROUP_SINKS ?= 9
# A register further than this from its clock driver gets a buffer halfway
# (clock_balance.tcl)
export TOP_FAR_CLOCK_UM ?= 50
export TOP_FAR_CLOCK_BUFFER ?= BUFx4_ASAP7_75t_SL
export TOP_LANE_INSERTION ?= mid
export TOP_LANE_BALANCE ?= 1

# Routing and fill, with no decap cell under routed wires
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/pre_global_route.tcl
# About 20 gcells beside the second column's merge keep an overflow of one
# or two tracks after the 30 iterations (top_be_6). The detailed router
# takes them, so global route goes on with them (pre_global_route.tcl), and
# the stage's log gives the count.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# Repair after global route, on its parasitics (post_global_route.tcl).
# Placement's Steiner trees cross the lanes, where only M7 is free for the
# top, so long wires came out of global route 180 to 300 ps slower than
# placed (top_be_13, top_be_14). The stage's own repair is left out, since
# its incremental routes hung on the residual overflow (top_be_6, top_be_14).
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/post_global_route.tcl
# Up to five rounds, ending early once setup and slew are met: top_be_16's
# three went from 188 pins over the slew limit to 14, 5 and 2.
export TOP_GRT_REPAIR_ROUNDS ?= 5
# Slew margin of that repair (%)
export TOP_GRT_SLEW_MARGIN ?= 40
# The rounds end only once the worst pin is this far under its slew limit
# (%), which leaves room for the detailed route's longer wires; up to
# TOP_GRT_SLEW_ROUNDS rounds of slew repair alone follow when they end
# without it.
export TOP_GRT_SLEW_EXIT_MARGIN ?= 20
export TOP_GRT_SLEW_ROUNDS ?= 2
# Long wires go on the upper layers (WNS -304.6 to -246.3 ps on top_be_13's
# tree)
export ENABLE_RESISTANCE_AWARE = 1
# The kit has no antenna rules or diode cell, and the antenna step after
# global route dropped the routes that the parasitics estimate then needs
# (EST-0005, top_be_8).
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# The detailed router runs up to its default last iteration (0 to 63) and
# stops as soon as no marker is left, since the ECO routes nothing and
# sign-off allows no short. The stubborn-tile passes take about 35 GB with
# 8 threads, against 17 GB before them (top_be_14).
export DETAILED_ROUTE_END_ITERATION ?= 63
# M7 keep-outs along each lane edge that carries M6 pins, from
# TOP_LANE_KEEPOUT_OUT um outside the edge to TOP_LANE_KEEPOUT_IN um inside
# it, over the lane's height, from global route to the end of detailed
# route (lane_pin_keepout.tcl). A VIA67 on an M7 track inside the edge lands
# on M6 27 nm either side of its centre, in the lane's M6 obstruction: a
# short that the router kept from its 12th iteration to its last
# (runs/release.rst, section release_12). M7 tracks stand 0.064 um apart,
# so each keep-out closes about seven.
export TOP_LANE_KEEPOUT_IN ?= 0.3
export TOP_LANE_KEEPOUT_OUT ?= 0.1
export POST_DETAIL_ROUTE_TCL = $(TOP_DIR)/post_detail_route.tcl
export TOP_M2_ADJUSTMENT ?= 0.20
export TOP_UPPER_LAYER_ADJUSTMENT ?= 0.05
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# Final report and GDS with the lanes' layout merged in
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/pre_final.tcl
export POST_FINAL_REPORT_TCL = $(TOP_DIR)/final.tcl
export TOP_LANE_GDS ?= $(LANE_VIEWS)/rdo_lane.gds
export ADDITIONAL_GDS = $(TOP_LANE_GDS)
