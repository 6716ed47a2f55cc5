LANE_CONFIG_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(LANE_CONFIG_DIR)/../..)
LANE_BUILD ?= $(PROJECT_DIR)/build/stirc_lane
LANE_SCRIPTS = $(PROJECT_DIR)/flow/scripts

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = stirc_lane
export DESIGN_NICKNAME = stirc_lane

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(LANE_BUILD)/synth/stirc_lane.v
export CONSTRAINTS_DIR ?= $(PROJECT_DIR)/constraints/stirc_lane
export SDC_FILE ?= $(CONSTRAINTS_DIR)/flow.sdc

# memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

export NUM_CORES ?= 8

# floorplan
# The outline script replaces this target by a die and core of its own, sized
# from the netlist's cell and macro area and the product's outline terms.
export CORE_UTILIZATION = 53
STIRC_OUTLINE ?= $(LANE_CONFIG_DIR)../stirc/outline.mk
include $(STIRC_OUTLINE)
export PRE_FLOORPLAN_TCL = $(LANE_SCRIPTS)/lane_outline.tcl
export MAKE_TRACKS = $(LANE_SCRIPTS)/lane_tracks.tcl
export POST_FLOORPLAN_TCL = $(LANE_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LANE_SCRIPTS)/lane_macros.tcl
export TAPCELL_TCL = $(LANE_SCRIPTS)/lane_rows.tcl
export PDN_TCL = $(LANE_SCRIPTS)/lane_pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# place
# Timing-driven placement stays on: the advice to turn it off on this kit
# holds for the stock scan insertion, and the scan flops here are swapped in
# by script after the floorplan. On one floorplan the lane placed at -2.18 ns
# without it and at +0.23 ns with it.
export GPL_TIMING_DRIVEN = 1
export PRE_IO_PLACEMENT_TCL = $(LANE_SCRIPTS)/lane_pins.tcl
export PLACE_DENSITY = 0.60

# Scan chains are stitched by location once the pins are placed too, because
# flops that drive or read a port still move to it in the placement with pins.
export POST_GLOBAL_PLACE_TCL = $(LANE_SCRIPTS)/scan_stitch.tcl

# clock tree
# Liberty's fanout limit of 8 binds the tree too. Timing is repaired after the
# tree, once the port budgets count from the clock's mean arrival.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_SCRIPTS)/lane_post_cts.tcl
export LANE_FLOW_SDC = $(SDC_FILE)

# Hold into the memories is large at the slow corner and is repaired at both
# corners. At 0.1 ns the routed lane kept 7 ps at a memory's data input, because
# routing moved the memory's clock branch, so the margin is 0.15 ns.
export HOLD_SLACK_MARGIN = 0.15

# route
export PRE_GLOBAL_ROUTE_TCL = $(LANE_SCRIPTS)/lane_route.tcl

# finish: plain fill, because decap cells break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
