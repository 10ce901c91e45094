# rdo_lane flow settings

LANE_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(realpath $(LANE_DIR)/../..)
MACRO_LIST ?= $(PROJECT_ROOT)/build/macros/asap7_macros.mk
include $(MACRO_LIST)

# Design
export DESIGN_NAME = rdo_lane
export DESIGN_NICKNAME = rdo_lane
export PLATFORM = asap7
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/rdo_lane.json))
export SDC_FILE = $(LANE_DIR)/rdo_lane_flow.sdc
export LANE_SDC = $(SDC_FILE)

# Macros
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ASAP7_USE_VT ?= LVT RVT SLVT

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_CANONICALIZE_TCL = $(LANE_DIR)/synth_keep.tcl
export SYNTH_MINIMUM_KEEP_SIZE = 1000000
export ADDER_MAP_FILE =
export SYNTH_ARGS ?= -noabc
export ABC_AREA ?= 0

# Floorplan; flow.mk passes LANE_WIDTH from the synthesized area
export LANE_WIDTH ?= 154.656
export LANE_HEIGHT ?= 184.14
export LANE_MARGIN ?= 1.08
export DIE_AREA = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)
export CORE_AREA = $(LANE_MARGIN) $(LANE_MARGIN) $(shell echo "$(LANE_WIDTH) - $(LANE_MARGIN)" | bc) $(shell echo "$(LANE_HEIGHT) - $(LANE_MARGIN)" | bc)
export LANE_ENGINES ?= 4
export LANE_ENGINE_MATCH ?= ([0-9]+)
export LANE_LOW_MATCH ?= u_low
export LANE_BAND_PITCH ?= 43.2
export LANE_SIDE_PIN_REACH ?= 60
export IO_PLACER_H = M6
export IO_PLACER_V = M5
export FOOTPRINT_TCL = $(LANE_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(SCRIPTS_DIR)/noop.tcl
export PDN_TCL = $(LANE_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY ?= 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export SETUP_SLACK_MARGIN = 0

# Repair hold to 10 ps: the top loses 4 to 6 ps of a block's hold in flat
# timing. Each scan shift path sits 14 to 16 ps above 0 at FF with equal
# clocks, so a margin of 15 ps buffered nearly every one (10,434 buffers).
export HOLD_SLACK_MARGIN = 10

# Repair slew and load 20% inside the Liberty limits: the placement and
# global-route estimates left 51 pins up to 11% over 320 ps once the routed
# lane was extracted.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/connect_supplies.tcl

# Scan chains: four on clk, each from scan_in[n] to scan_out[n]. They are
# first stitched after global placement, one for each quarter of the lane
# from the west, walked down and up in columns of 2.16 um, so that the placed design, which
# the landing checks read, holds whole chains. Once the tree is built they are stitched again along it
# (flow/scan_order.tcl): each chain steps from a leaf to a leaf clocked no
# later wherever the tree allows, so that shift paths need no lockup latch
# and few hold buffers.
export SCAN_DOMAINS = clk:0,1,2,3
export SCAN_CUT_AXIS = x
export SCAN_EARLY_GATES = u_cache\.g_bank.*g_word
export SCAN_IN_FORMAT = scan_in[%d]
export SCAN_OUT_FORMAT = scan_out[%d]
export SCAN_ENABLE_PORT = scan_en
export SCAN_TEST_PORT = test_mode
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_STRIP_UM = 2.16
export SCAN_ORDER_TCL = $(PROJECT_ROOT)/flow/scan_order.tcl

# Clock tree and routing
# The tree is built on M5 with BUFx12. Each cache word gate is split into
# four ICGx5, one for each quarter of its word's flops, which they drive
# without trees (30.6 ps of clock slew at TT on placement estimates, against
# 148.7 ps with one ICGx4 a word). The SRAM clocks are hung on the register
# tree after it is built, early enough to cover their hold.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_CTS_TCL = $(LANE_DIR)/cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export LANE_WORD_GATE = ICGx5_ASAP7_75t_L
export LANE_WORD_GATE_GROUPS = 4
export LANE_SRAM_TAP ?= 1
export CTS_SRAM_EARLY_PS ?= 60
export LANE_GATE_TAP ?= 1
export LANE_PORT_EARLY_PS ?= 15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_DIR)/cts_taps.tcl
export SKIP_REPORT_METRICS ?= 0

# Fill and final report
# The fill has no decaps, so that no cell with M1 shapes lands under routed
# wires, and the final report reads the SPEF into each corner.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
export POST_FINAL_REPORT_TCL = $(LANE_DIR)/final.tcl
