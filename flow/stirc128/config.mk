# the 128-carrier derivative's top: the product's top flow around the
# derivative's lane views, with the derivative's outline terms
STIRC128_TOP_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
STIRC_OUTLINE := $(STIRC128_TOP_DIR)outline.mk
include $(STIRC128_TOP_DIR)../stirc/config.mk
