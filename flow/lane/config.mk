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
export SDC_FILE = $(LANE_DIR)/rdo_lane.sdc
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
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/connect_supplies.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/connect_supplies.tcl

# Clock tree and routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_DIR)/post_cts.tcl
export SKIP_REPORT_METRICS ?= 0
