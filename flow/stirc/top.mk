# top level: synthesis with the lane as a black box, then the flow on the lane's views
#
# Stages are redone by content stamps, as in the lane's part of the Makefile.
# The lane's LEF is read into the first database and its Liberty views time
# every stage, so new views redo the whole flow.

TOP_BUILD := $(abspath $(OUT))/stirc
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_CONFIG := $(abspath flow/$(TOP_NAME)/config.mk)
TOP_CONFIG_FILES := $(sort $(TOP_CONFIG) $(abspath flow/stirc/config.mk))
TOP_WORK := $(TOP_BUILD)/flow
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/stirc/base
TOP_SCRIPTS := flow/scripts
TOP_SDC := $(abspath constraints/stirc/flow.sdc)
TOP_SDC_FILES := $(sort $(wildcard constraints/stirc/*.sdc))
TOP_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv))
# the lane's views; TOP_VIEWS=DIR takes others, without building the lane
TOP_VIEWS ?= $(LANE_BUILD)/views
TOP_LANE_VIEWS = $(TOP_VIEWS)/stirc_lane.lef $(foreach c,slow typ fast,$(TOP_VIEWS)/stirc_lane_$(c).lib)

TOP_ORFS = CONSTRAINTS_DIR=$(abspath constraints/stirc) $(FLOW_ROUTER) $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base \
  PROJECT_DIR=$(CURDIR) TOP_BUILD=$(TOP_BUILD) LANE_VIEWS=$(abspath $(TOP_VIEWS)) NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES=$(TOP_SYNTH)/stirc.v SDC_FILE=$(TOP_SDC)

.PHONY: synth-top floorplan-top place-top cts-top route-top gds-top top images-top check-chains-top

# synthesis; stirc_lane is read for its ports alone
$(TOP_SYNTH)/files.f: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(TOP_RTL) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(TOP_STAMPS)/synth.sum: $(TOP_SYNTH)/files.f FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_SDC_FILES) $(TOOLS_DIR)/synth.tcl,"$(SYNTH_EXE) $(SYNTH_THREADS) $(SRAM_MACROS) $(RTL_DEFINES)")

$(TOP_SYNTH)/stirc.v: $(TOP_STAMPS)/synth.sum
	$(call rtl_snapshot,$(TOP_SYNTH),$(TOP_SYNTH)/files.f)
	CONSTRAINTS_DIR=$(abspath constraints/stirc) \
	  $(call synthesize,stirc,$(TOP_SYNTH)/sources.f,$(TOP_SDC),$(TOP_SYNTH),,stirc_lane)

synth-top: $(TOP_SYNTH)/stirc.v

# flow, stage by stage
#
# $(call top_stage,STAGE,INPUTS,ORFS_TARGETS)
define top_stage
$(TOP_STAMPS)/$(1).sum: $(2) FORCE
	$$(call content_stamp,$(2) $(TOP_CONFIG_FILES),$(FLOW_SETTINGS) "$(3)")

$(TOP_RESULTS)/$(1).odb: $(TOP_STAMPS)/$(1).sum
	$$(TOP_ORFS) $(3)
endef

$(TOP_STAMPS)/1_synth.sum: $(TOP_SYNTH)/stirc.v $(TOP_LANE_VIEWS) FORCE
	$(call content_stamp,$(TOP_SYNTH)/stirc.v $(TOP_LANE_VIEWS) $(TOP_SDC_FILES) $(TOP_CONFIG_FILES),$(FLOW_SETTINGS))

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/1_synth.sum
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_SYNTH)/stirc.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth

$(eval $(call top_stage,2_1_floorplan,$(TOP_RESULTS)/1_synth.odb \
  $(TOP_SCRIPTS)/top_outline.tcl $(TOP_SCRIPTS)/top_scan_swap.tcl,do-2_1_floorplan))
$(eval $(call top_stage,2_2_floorplan_macro,$(TOP_RESULTS)/2_1_floorplan.odb \
  $(TOP_SCRIPTS)/top_lanes.tcl,do-2_2_floorplan_macro))
$(eval $(call top_stage,2_3_floorplan_tapcell,$(TOP_RESULTS)/2_2_floorplan_macro.odb,do-2_3_floorplan_tapcell))
$(eval $(call top_stage,2_4_floorplan_pdn,$(TOP_RESULTS)/2_3_floorplan_tapcell.odb \
  $(TOP_SCRIPTS)/top_pdn.tcl $(TOP_SCRIPTS)/top_bridges.tcl $(TOP_SCRIPTS)/top_taps.tcl,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call top_stage,3_1_place_gp_skip_io,$(TOP_RESULTS)/2_4_floorplan_pdn.odb,do-3_1_place_gp_skip_io))
$(eval $(call top_stage,3_2_place_iop,$(TOP_RESULTS)/3_1_place_gp_skip_io.odb \
  $(TOP_SCRIPTS)/top_pins.tcl,do-3_2_place_iop))
$(eval $(call top_stage,3_3_place_gp,$(TOP_RESULTS)/3_2_place_iop.odb $(TOP_SCRIPTS)/top_scan_stitch.tcl \
  $(TOP_SCRIPTS)/scan_order.py,do-3_3_place_gp))
$(eval $(call top_stage,3_4_place_resized,$(TOP_RESULTS)/3_3_place_gp.odb,do-3_4_place_resized))
$(eval $(call top_stage,3_5_place_dp,$(TOP_RESULTS)/3_4_place_resized.odb $(TOP_SCRIPTS)/top_place_repair.tcl,do-3_5_place_dp do-3_place do-3_place.sdc))
$(eval $(call top_stage,4_cts,$(TOP_RESULTS)/3_5_place_dp.odb $(TOP_SCRIPTS)/top_layers.tcl \
  $(TOP_SCRIPTS)/top_pre_cts.tcl $(TOP_SCRIPTS)/top_lane_trunk.tcl $(TOP_SCRIPTS)/lane_view_tables.tcl \
  $(TOP_SCRIPTS)/top_post_cts.tcl,do-4_1_cts do-4_cts))
$(eval $(call top_stage,5_1_grt,$(TOP_RESULTS)/4_cts.odb $(TOP_SCRIPTS)/top_layers.tcl \
  $(TOP_SCRIPTS)/top_global_route.tcl $(TOP_SCRIPTS)/top_post_global_route.tcl $(TOP_SCRIPTS)/top_lane_clock.tcl \
  $(TOP_SCRIPTS)/lane_view_tables.tcl,do-5_1_grt))
$(eval $(call top_stage,5_2_route,$(TOP_RESULTS)/5_1_grt.odb,do-5_2_route))
$(eval $(call top_stage,5_3_fillcell,$(TOP_RESULTS)/5_2_route.odb $(TOP_SCRIPTS)/top_grid_eco.tcl,do-5_3_fillcell do-5_route do-5_route.sdc))
# the merge needs the lane's GDS, which the lane's own views are made to give
TOP_LANE_GDS = $(if $(filter $(LANE_BUILD)/views,$(TOP_VIEWS)),$(TOP_VIEWS)/stirc_lane.gds,$(wildcard $(TOP_VIEWS)/stirc_lane.gds))
$(eval $(call top_stage,6_final,$(TOP_RESULTS)/5_3_fillcell.odb $(TOP_LANE_GDS),do-finish do-gds))

# scan chains as stitched, for chip integration: ScanDEF, one top segment for
# each chain, from its lane's scan_out pin through the lockup latches to the
# top's scan_out port
$(TOP_BUILD)/stirc_chains.def: $(TOP_RESULTS)/3_3_place_gp.odb
	cp $(TOP_RESULTS)/scan_chains.def $@

# the routed chains traced against their definitions
check-chains-top: $(TOP_RESULTS)/6_final.odb $(TOP_BUILD)/stirc_chains.def $(LANE_BUILD)/scan_chains.txt \
  $(TOP_SCRIPTS)/top_check_chains.tcl
	TOP_DB=$< TOP_CHAINS=$(TOP_BUILD)/stirc_chains.def LANE_CHAINS=$(LANE_BUILD)/scan_chains.txt \
	  $(call route_script,$(TOP_SCRIPTS)/top_check_chains.tcl,$(TOP_BUILD)/check_chains.log)

floorplan-top: $(TOP_RESULTS)/2_4_floorplan_pdn.odb
place-top: $(TOP_RESULTS)/3_5_place_dp.odb $(TOP_BUILD)/stirc_chains.def
cts-top: $(TOP_RESULTS)/4_cts.odb
route-top: $(TOP_RESULTS)/5_3_fillcell.odb
gds-top: $(TOP_RESULTS)/6_final.odb
top: gds-top

# a stage as DEF with its timing by path group at both corners, and a picture
TOP_LIBS_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_VIEWS)/stirc_lane_slow.lib
TOP_LIBS_FAST = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(TOP_VIEWS)/stirc_lane_fast.lib

$(TOP_BUILD)/%.def: $(TOP_RESULTS)/%.odb $(TOP_SCRIPTS)/top_report.tcl $(TOP_SDC_FILES)
	TOP_DB=$< TOP_DEF=$@ TOP_REPORT=$(TOP_BUILD)/$*.timing.rpt TOP_SDC=$(TOP_SDC) \
	  TOP_STAGE=$* TOP_CHAINS=$(TOP_RESULTS)/scan_chains.def TOP_LIBS_SLOW="$(TOP_LIBS_SLOW)" TOP_LIBS_FAST="$(TOP_LIBS_FAST)" \
	  CONSTRAINTS_DIR=$(abspath constraints/stirc) \
	  $(call route_script,$(TOP_SCRIPTS)/top_report.tcl,$(TOP_BUILD)/$*.report.log)

# insertion and skew of the core clock, one corner a session
$(TOP_BUILD)/%.clock.rpt: $(TOP_RESULTS)/%.odb $(TOP_SCRIPTS)/top_clock.tcl $(TOP_SCRIPTS)/lane_view_tables.tcl
	for corner in slow fast; do \
	  TOP_DB=$< TOP_STAGE=$* TOP_CORNER=$$corner TOP_SDC=$(TOP_SDC) CONSTRAINTS_DIR=$(abspath constraints/stirc) \
	    TOP_LIBS="$$(if [ $$corner = slow ]; then echo $(TOP_LIBS_SLOW); else echo $(TOP_LIBS_FAST); fi)" \
	    TOP_LANE_LIB=$(TOP_VIEWS)/stirc_lane_$$corner.lib TOP_CLOCK_REPORT=$@.$$corner \
	    $(call route_script,$(TOP_SCRIPTS)/top_clock.tcl,$@.$$corner.log) || exit 1; \
	done
	cat $@.slow $@.fast > $@

$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.def $(TOP_SCRIPTS)/top_image.tcl
	QT_QPA_PLATFORM=offscreen TOP_DEF=$< TOP_IMAGE=$@ TOP_LANE_LEF=$(TOP_VIEWS)/stirc_lane.lef \
	  openroad -no_init -no_splash -gui -exit $(TOP_SCRIPTS)/top_image.tcl > $@.log 2>&1

images-top: $(TOP_BUILD)/3_5_place_dp.png
