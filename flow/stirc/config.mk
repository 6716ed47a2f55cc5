TOP_CONFIG_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(TOP_CONFIG_DIR)/../..)
TOP_BUILD ?= $(PROJECT_DIR)/build/stirc
TOP_SCRIPTS = $(PROJECT_DIR)/flow/scripts

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = stirc
export DESIGN_NICKNAME = stirc

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(TOP_BUILD)/synth/stirc.v
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints/stirc
export SDC_FILE = $(CONSTRAINTS_DIR)/flow.sdc
export TOP_SDC = $(SDC_FILE)

# the hardened lane
LANE_VIEWS ?= $(PROJECT_DIR)/build/stirc_lane/views
export ADDITIONAL_LEFS = $(LANE_VIEWS)/stirc_lane.lef
export ADDITIONAL_GDS = $(wildcard $(LANE_VIEWS)/stirc_lane.gds)
export ADDITIONAL_LIBS = $(LANE_VIEWS)/stirc_lane_typ.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(LANE_VIEWS)/stirc_lane_slow.lib
export FAST_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(LANE_VIEWS)/stirc_lane_fast.lib

export NUM_CORES ?= 8

# floorplan
# The outline script sizes the die from the lane's outline and the product's
# outline terms, and the macro script places the lanes and the regions of the
# top's own logic.
STIRC_OUTLINE ?= $(TOP_CONFIG_DIR)outline.mk
include $(STIRC_OUTLINE)
export PRE_FLOORPLAN_TCL = $(TOP_SCRIPTS)/top_outline.tcl
export MAKE_TRACKS = $(TOP_SCRIPTS)/lane_tracks.tcl
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/top_scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_lanes.tcl
export PDN_TCL = $(TOP_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(TOP_SCRIPTS)/top_taps.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# place
# The chains are stitched by location after global placement, and setup is
# repaired once the cells are legal.
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_SCRIPTS)/top_place_repair.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_pins.tcl
export GPL_TIMING_DRIVEN = 1
export PLACE_DENSITY = 0.55

# clock tree
# The tree is built for the top's own registers, and the lanes' clock pins get
# a trunk of their own after it (top_lane_trunk.tcl), which also feeds the
# registers' tree so that they meet the lanes' flops. The fanout limit of 8
# binds the leaves, and the top's share of the skew is 0.3 ns. The tree is
# built of buffers of drive 4 and up: its registers spread from the south strip
# up the west column, and with the inverters of drive 1 and 2 that the builder
# chose for the long branches there, the routed tree came out 0.33 ns wide
# against 0.12 ns on placement estimates.
export PRE_CTS_TCL = $(TOP_SCRIPTS)/top_pre_cts.tcl
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.25 -repair_clock_nets \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_SCRIPTS)/top_post_cts.tcl

# route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_post_global_route.tcl

# supply grid repair on the routed database, ahead of the fill cells
export PRE_FILLCELL_TCL = $(TOP_SCRIPTS)/top_grid_eco.tcl

# later stages
export HOLD_SLACK_MARGIN = 0.1

# Sign-off's slow corner takes 12% more capacitance than the nominal parasitics
# that repair reads, and a port buffer that repair had left within the limit
# read 1.03 ns there, so slew is repaired to 20% under its limit.
export SLEW_MARGIN = 20
