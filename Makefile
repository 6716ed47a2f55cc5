export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

TOOLS_DIR := tools
include $(TOOLS_DIR)/tools.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:

# build/ is a link to a cache on the development machines, and missing in a clean clone
$(shell if [ -L build ] && [ ! -e build ]; then mkdir -p "$$(readlink build)"; \
  elif [ ! -e build ]; then mkdir -p build; fi)

# products: stirc, the 96-carrier product, with one MAC a lane, and
# stirc128, the 128-carrier derivative, with two. Both are built from the same
# RTL, constraints and scripts; a product's design files set its defines and
# its flow configurations its outline. `make PRODUCT=stirc128 ...` builds the
# derivative under build/stirc128.
PRODUCT ?= stirc
PRODUCTS := stirc stirc128
ifeq ($(filter $(PRODUCT),$(PRODUCTS)),)
$(error PRODUCT is one of $(PRODUCTS))
endif
LANE_NAME := $(PRODUCT)_lane
TOP_NAME := $(PRODUCT)
LANE_DESIGN := designs/$(LANE_NAME).json
TOP_DESIGN := designs/$(TOP_NAME).json

ifeq ($(PRODUCT),stirc)
OUT ?= build
else
OUT ?= build/$(PRODUCT)
endif
NUM_CORES ?= 8
MAC_COUNTS ?= 1 2 3

# the product's RTL defines, from its lane design file
RTL_DEFINES := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1])).get("defines", []))' $(LANE_DESIGN))
ifneq ($(RTL_DEFINES),$(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1])).get("defines", []))' $(TOP_DESIGN)))
$(error $(LANE_DESIGN) and $(TOP_DESIGN) set different defines)
endif

# the product's outline terms, for the outline scripts and the floorplan check
include flow/$(PRODUCT)/outline.mk

LANE_BUILD := $(abspath $(OUT))/stirc_lane
LANE_SYNTH := $(LANE_BUILD)/synth
LANE_CONFIG := $(abspath flow/$(LANE_NAME)/config.mk)
# a derivative's configuration includes the product's, so both count
LANE_CONFIG_FILES := $(sort $(LANE_CONFIG) $(abspath flow/stirc_lane/config.mk))
LANE_WORK := $(LANE_BUILD)/flow
LANE_RESULTS := $(LANE_WORK)/results/ihp-sg13g2/stirc_lane/base
LANE_STAMPS := $(LANE_BUILD)/stamps
LANE_SCRIPTS := flow/scripts

export CONSTRAINTS_DIR := $(abspath constraints/stirc_lane)

LANE_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))

# the lane's flow constraints, or a clock alone until they exist
LANE_SDC := $(firstword $(wildcard constraints/stirc_lane/flow.sdc constraints/stirc_lane/func.sdc))
ifeq ($(LANE_SDC),)
LANE_SDC := $(LANE_BUILD)/clock_only.sdc
endif
LANE_SDC_FILES := $(LANE_SDC) $(filter-out $(LANE_SDC),$(wildcard constraints/stirc_lane/*.sdc))

.PHONY: all lane synth synth-lane synth-top floorplan-lane place-lane cts-lane grt-lane route-lane views-lane ci ci-lane checks-lane equivalence-lane sizing \
  images-lane timing-lane clean-lane FORCE

all: place-lane

# content stamps
#
# A stage's stamp holds the checksum of its inputs' content and settings. It is
# rewritten only when that checksum changes, so a stage is redone when the
# content of an input changes and never for a date alone. Comment lines of
# settings, scripts and constraints don't count.
define content_stamp
	@mkdir -p $(dir $@)
	@{ printf '%s\n' $(2); for file in $(1); do printf '%s ' "$${file#$(CURDIR)/}"; \
	  case "$$file" in *.mk|*.tcl|*.sdc) sed '/^[[:space:]]*#/d' "$$file";; *) cat "$$file";; esac | sha256sum; \
	  done; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# The thread count is left out, so that a run at another count (another make
# target, or a level that reads the lane's views) does not redo every stage.
FLOW_SETTINGS = "ROUTER=$(ROUTER_EXE)"

ORFS = $(FLOW_ROUTER) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_WORK) FLOW_VARIANT=base \
  PROJECT_DIR=$(CURDIR) LANE_BUILD=$(LANE_BUILD) NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES=$(LANE_SYNTH)/stirc_lane.v SDC_FILE=$(abspath $(LANE_SDC))

$(LANE_BUILD)/clock_only.sdc:
	@mkdir -p $(dir $@)
	printf '%s\n' 'create_clock -name clk -period 7.518 [get_ports clk]' \
	  'set_clock_uncertainty -setup 0.226 [get_clocks clk]' \
	  'set_clock_uncertainty -hold 0.05 [get_clocks clk]' > $@

# synthesis

$(LANE_SYNTH)/files.f: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(LANE_RTL) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(LANE_STAMPS)/synth.sum: $(LANE_SYNTH)/files.f $(LANE_SDC) FORCE
	$(call content_stamp,$(LANE_RTL) $(LANE_SDC_FILES) $(TOOLS_DIR)/synth.tcl,"$(SYNTH_EXE) $(SYNTH_THREADS) $(SRAM_MACROS) $(RTL_DEFINES)")

# A copy of the sources is synthesized, so that the equivalence check reads
# exactly the RTL that the netlist came from. The product's defines head the
# file list.
define rtl_snapshot
	rm -rf $(1)/sources
	mkdir -p $(1)/sources
	cp --parents $$(cat $(2)) $(1)/sources/
	{ for define in $(RTL_DEFINES); do echo "-D $$define"; done; sed 's|^|$(1)/sources/|' $(2); } > $(1)/sources.f
endef

$(LANE_SYNTH)/stirc_lane.v: $(LANE_STAMPS)/synth.sum
	$(call rtl_snapshot,$(LANE_SYNTH),$(LANE_SYNTH)/files.f)
	$(call synthesize,stirc_lane,$(LANE_SYNTH)/sources.f,$(LANE_SDC),$(LANE_SYNTH),)

synth-lane: $(LANE_SYNTH)/stirc_lane.v

# the top, with the lane as a hardened block
include flow/stirc/top.mk

synth: synth-lane synth-top

# lane flow, stage by stage
#
# $(call flow_stage,STAGE,INPUTS,ORFS_TARGETS): the stage's database is redone
# by the flow's own do- targets when its stamp changes.
define flow_stage
$(LANE_STAMPS)/$(1).sum: $(2) FORCE
	$$(call content_stamp,$(2) $(LANE_CONFIG_FILES),$(FLOW_SETTINGS))

$(LANE_RESULTS)/$(1).odb: $(LANE_STAMPS)/$(1).sum
	$$(ORFS) $(3)
endef

$(LANE_RESULTS)/1_synth.odb: $(LANE_STAMPS)/1_synth.sum
	@mkdir -p $(LANE_RESULTS)
	cp $(LANE_SYNTH)/stirc_lane.v $(LANE_RESULTS)/1_2_yosys.v
	cp $(LANE_SDC) $(LANE_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(LANE_STAMPS)/1_synth.sum: $(LANE_SYNTH)/stirc_lane.v $(LANE_SDC) FORCE
	$(call content_stamp,$(LANE_SYNTH)/stirc_lane.v $(LANE_SDC_FILES) $(LANE_CONFIG_FILES),$(FLOW_SETTINGS))

$(eval $(call flow_stage,2_1_floorplan,$(LANE_RESULTS)/1_synth.odb \
  $(LANE_SCRIPTS)/lane_outline.tcl $(LANE_SCRIPTS)/lane_tracks.tcl $(LANE_SCRIPTS)/scan_swap.tcl,do-2_1_floorplan))
$(eval $(call flow_stage,2_2_floorplan_macro,$(LANE_RESULTS)/2_1_floorplan.odb \
  $(LANE_SCRIPTS)/lane_macros.tcl,do-2_2_floorplan_macro))
$(eval $(call flow_stage,2_3_floorplan_tapcell,$(LANE_RESULTS)/2_2_floorplan_macro.odb \
  $(LANE_SCRIPTS)/lane_rows.tcl,do-2_3_floorplan_tapcell))
$(eval $(call flow_stage,2_4_floorplan_pdn,$(LANE_RESULTS)/2_3_floorplan_tapcell.odb \
  $(LANE_SCRIPTS)/lane_pdn.tcl,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call flow_stage,3_1_place_gp_skip_io,$(LANE_RESULTS)/2_4_floorplan_pdn.odb,do-3_1_place_gp_skip_io))
$(eval $(call flow_stage,3_2_place_iop,$(LANE_RESULTS)/3_1_place_gp_skip_io.odb \
  $(LANE_SCRIPTS)/lane_pins.tcl,do-3_2_place_iop))
$(eval $(call flow_stage,3_3_place_gp,$(LANE_RESULTS)/3_2_place_iop.odb $(LANE_SCRIPTS)/scan_stitch.tcl \
  $(LANE_SCRIPTS)/scan_order.py,do-3_3_place_gp))
$(eval $(call flow_stage,3_4_place_resized,$(LANE_RESULTS)/3_3_place_gp.odb,do-3_4_place_resized))
$(eval $(call flow_stage,3_5_place_dp,$(LANE_RESULTS)/3_4_place_resized.odb,do-3_5_place_dp do-3_place do-3_place.sdc))

$(eval $(call flow_stage,4_1_cts,$(LANE_RESULTS)/3_5_place_dp.odb \
  $(LANE_SCRIPTS)/lane_post_cts.tcl,do-4_1_cts do-4_cts))
$(eval $(call flow_stage,5_1_grt,$(LANE_RESULTS)/4_1_cts.odb $(LANE_SCRIPTS)/lane_route.tcl,do-5_1_grt))
$(eval $(call flow_stage,5_2_route,$(LANE_RESULTS)/5_1_grt.odb,do-5_2_route))
$(eval $(call flow_stage,5_3_fillcell,$(LANE_RESULTS)/5_2_route.odb,do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call flow_stage,6_final,$(LANE_RESULTS)/5_3_fillcell.odb,do-finish do-gds))

floorplan-lane: $(LANE_RESULTS)/2_4_floorplan_pdn.odb
place-lane: $(LANE_RESULTS)/3_5_place_dp.odb
cts-lane: $(LANE_RESULTS)/4_1_cts.odb
grt-lane: $(LANE_RESULTS)/5_1_grt.odb
route-lane: $(LANE_RESULTS)/6_final.odb
lane: route-lane $(LANE_BUILD)/scan_chains.txt

# a stage's slack, clock insertion and skew, and areas at each corner
$(LANE_BUILD)/figures/%_slow.log $(LANE_BUILD)/figures/%_fast.log: $(LANE_RESULTS)/%.odb $(LANE_SCRIPTS)/lane_figures.tcl
	@mkdir -p $(dir $@)
	for corner in slow fast; do \
	  libs="$(LANE_LIBS_SLOW)"; [ $$corner = fast ] && libs="$(LANE_LIBS_FAST)"; \
	  LANE_DB=$< LANE_CORNER=$$corner LANE_LIBS="$$libs" LANE_SDC=$(abspath $(LANE_SDC)) \
	    LANE_REPORT=$(LANE_BUILD)/figures/$*_$$corner.rpt LANE_GLOBAL_ROUTE=$(if $(filter 5_1_grt,$*),1,0) \
	    LANE_GUIDES=$(LANE_RESULTS)/route.guide \
	    $(call route_script,$(LANE_SCRIPTS)/lane_figures.tcl,$(LANE_BUILD)/figures/$*_$$corner.log) || true; \
	done
	@grep -h '^timing\|^area\|^clock' $(LANE_BUILD)/figures/$*_slow.log $(LANE_BUILD)/figures/$*_fast.log

figures-lane-%: $(LANE_BUILD)/figures/%_slow.log
	@true

# scan chains as stitched, one a line: scan_in pin, flops in shift order, scan_out pin
$(LANE_BUILD)/scan_chains.txt: $(LANE_RESULTS)/3_3_place_gp.odb
	cp $(LANE_RESULTS)/scan_chains.txt $@

# views for the top, each Liberty corner in a session of its own, from any
# stage's database (LANE_VIEW_STAGE=4_1_cts gives early ones)
LANE_VIEW_STAGE ?= 6_final
LANE_VIEWS := $(LANE_BUILD)/views
LANE_LIBS_TYP = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
LANE_LIBS_FAST = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

$(LANE_VIEWS)/stirc_lane_%.lib: $(LANE_RESULTS)/$(LANE_VIEW_STAGE).odb $(LANE_SCRIPTS)/lane_views.tcl $(LANE_SDC_FILES)
	@mkdir -p $(LANE_VIEWS)
	LANE_DB=$< LANE_CORNER=$* LANE_LIBS="$(LANE_LIBS_$(shell echo $* | tr a-z A-Z))" \
	  LANE_SDC=$(abspath constraints/stirc_lane/func.sdc) TIMING_VIEW=1 LANE_VIEWS=$(LANE_VIEWS) \
	  $(call route_script,$(LANE_SCRIPTS)/lane_views.tcl,$(LANE_VIEWS)/stirc_lane_$*.log)

$(LANE_VIEWS)/stirc_lane.lef: $(LANE_VIEWS)/stirc_lane_slow.lib
$(LANE_VIEWS)/stirc_lane.gds: $(LANE_RESULTS)/6_final.odb
	@mkdir -p $(LANE_VIEWS)
	cp $(LANE_RESULTS)/6_final.gds $@

views-lane: $(foreach c,slow typ fast,$(LANE_VIEWS)/stirc_lane_$(c).lib) $(LANE_VIEWS)/stirc_lane.lef
	@if [ "$(LANE_VIEW_STAGE)" = 6_final ]; then $(MAKE) --no-print-directory $(LANE_VIEWS)/stirc_lane.gds; fi

# what each stage left, as DEF for the open viewer, with timing at the slow corner
$(LANE_BUILD)/%.def: $(LANE_RESULTS)/%.odb $(LANE_SCRIPTS)/lane_report.tcl
	LANE_DB=$< LANE_DEF=$@ LANE_REPORT=$(LANE_BUILD)/$*.timing.rpt LANE_SDC=$(LANE_RESULTS)/1_synth.sdc \
	  LANE_LIBS="$(LANE_LIBS_SLOW)" $(call route_script,$(LANE_SCRIPTS)/lane_report.tcl,$(LANE_BUILD)/$*.report.log)

LANE_LIBS_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

$(LANE_BUILD)/%.png: $(LANE_BUILD)/%.def $(LANE_SCRIPTS)/lane_image.tcl
	QT_QPA_PLATFORM=offscreen LANE_DEF=$< LANE_IMAGE=$@ \
	  openroad -no_init -no_splash -gui -exit $(LANE_SCRIPTS)/lane_image.tcl > $@.log 2>&1

images-lane: $(LANE_BUILD)/2_4_floorplan_pdn.png $(LANE_BUILD)/3_5_place_dp.png
timing-lane: $(LANE_BUILD)/3_5_place_dp.def

# CI: the lane through global placement, its rules, then its netlist against the RTL
ci-lane: $(LANE_BUILD)/checks/global.pass equivalence-lane
checks-lane: $(LANE_BUILD)/checks/global.pass $(LANE_BUILD)/checks/detailed.pass \
  $(LANE_BUILD)/checks/floorplan_3_5_place_dp.pass

# floorplan and scan targets of a stage's database
$(LANE_BUILD)/checks/floorplan_%.pass: $(LANE_RESULTS)/%.odb $(LANE_SCRIPTS)/check_floorplan.tcl $(LANE_CONFIG_FILES)
	@mkdir -p $(dir $@)
	rm -f $@
	CHECK_DB=$< CHECK_LEVEL=lane CHECK_CONFIG=$(LANE_CONFIG) CHECK_UTILIZATION=53 \
	  CHECK_CHAINS=$(LANE_RESULTS)/scan_chains.txt \
	  $(call route_script,$(LANE_SCRIPTS)/check_floorplan.tcl,$(LANE_BUILD)/checks/floorplan_$*.log)
	touch $@

# A constraint that matches nothing is only a warning when it is read, so the
# log is searched for the timer's warnings too.
$(LANE_BUILD)/checks/global.pass: $(LANE_RESULTS)/3_3_place_gp.odb
$(LANE_BUILD)/checks/detailed.pass: $(LANE_RESULTS)/3_5_place_dp.odb
$(LANE_BUILD)/checks/%.pass: $(LANE_SCRIPTS)/lane_checks.tcl $(LANE_SDC_FILES)
	@mkdir -p $(dir $@)/$*
	rm -f $@
	LANE_STAGE=$* LANE_DB=$(filter %.odb,$^) LANE_SDC=$(abspath $(LANE_SDC)) LANE_CHECKS_DIR=$(dir $@)/$* \
	  LANE_LIBS="$(LANE_LIBS_SLOW)" $(call route_script,$(LANE_SCRIPTS)/lane_checks.tcl,$(dir $@)/$*.log)
	@if grep -E '^\[WARNING STA-[0-9]+\]' $(dir $@)/$*.log; then echo "lane check: constraints match nothing"; exit 1; fi
	touch $@

$(LANE_BUILD)/check/netlist.v: $(LANE_RESULTS)/3_3_place_gp.odb $(LANE_SCRIPTS)/check_netlist.tcl
	@mkdir -p $(dir $@)
	LANE_DB=$< LANE_NETLIST=$@ LANE_REMOVED_PORTS="scan_out" \
	  $(call route_script,$(LANE_SCRIPTS)/check_netlist.tcl,$(LANE_BUILD)/check/netlist.log)

$(LANE_STAMPS)/equivalence.sum: $(LANE_BUILD)/check/netlist.v $(LANE_SYNTH)/stirc_lane.v FORCE
	$(call content_stamp,$(LANE_BUILD)/check/netlist.v $(LANE_SYNTH)/stirc_lane.v $(TOOLS_DIR)/tools.mk,)

$(LANE_BUILD)/equivalence.pass: $(LANE_STAMPS)/equivalence.sum
	rm -f $@
	$(call equivalence,stirc_lane,$(LANE_SYNTH)/sources.f,$(LANE_BUILD)/check/netlist.v,$(LANE_SYNTH)/stages,$(LANE_BUILD)/equivalence,scan_out,scan_en: 0,rst_n: 0)
	touch $@

equivalence-lane: $(LANE_BUILD)/equivalence.pass

# lane size for each MAC count, the RTL's default untouched
SIZING_DIRS := $(foreach n,$(MAC_COUNTS),$(LANE_BUILD)/sizing/mac$(n))

$(LANE_BUILD)/sizing/mac%/stirc_lane.v: $(LANE_SYNTH)/stirc_lane.v
	@mkdir -p $(dir $@)
	$(call synthesize,stirc_lane,$(LANE_SYNTH)/sources.f,$(LANE_SDC),$(dir $@),MAC_COUNT=$*)

# cells without synthesis buffers, flops and area (standard cells, and with the memories)
sizing: $(foreach d,$(SIZING_DIRS),$(d)/stirc_lane.v)
	@printf '%-10s %8s %8s %8s %12s %12s\n' MAC_COUNT cells buffers flops cell_um2 total_um2
	@for n in $(MAC_COUNTS); do \
	  awk -v n=$$n '$$3 ~ /^sg13g2_/ { cells += $$1; area += $$2 } \
	    $$3 ~ /^sg13g2_buf_/ { buffers += $$1 } \
	    $$3 ~ /^sg13g2_(s?dfrbpq|dfrbp)_/ { flops += $$1 } \
	    $$3 ~ /^RM_IHPSG13_/ { macros += $$2 } \
	    END { printf "%-10s %8d %8d %8d %12.0f %12.0f\n", n, cells - buffers, buffers, flops, area, area + macros }' \
	    $(LANE_BUILD)/sizing/mac$$n/counts.txt; \
	done

clean-lane:
	rm -rf $(LANE_BUILD)

FORCE:

include flow/checks.mk
include flow/views.mk
include flow/doc.mk
include tests/gate/gate.mk
include tests/unit/unit.mk
include tests/formal/formal.mk
include ci.mk
