# the 128-carrier derivative's lane: the product's lane flow with the
# derivative's outline terms; its two MACs come from the design files' define
STIRC128_LANE_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
STIRC_OUTLINE := $(STIRC128_LANE_DIR)../stirc128/outline.mk
include $(STIRC128_LANE_DIR)../stirc_lane/config.mk
