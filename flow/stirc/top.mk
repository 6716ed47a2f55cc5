# top level: synthesis with the lane as a black box, then the flow to placement
# on the lane's views

TOP_BUILD := $(abspath $(OUT))/stirc
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_CONFIG := $(abspath flow/stirc/config.mk)
TOP_WORK := $(TOP_BUILD)/flow
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/stirc/base
TOP_SDC := $(abspath constraints/stirc/flow.sdc)
TOP_SDC_FILES := $(wildcard constraints/stirc/*.sdc)
TOP_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/lane/stirc_lane.sv
TOP_HOOKS := $(wildcard flow/scripts/top_*.tcl)
LANE_VIEWS ?= $(LANE_BUILD)/views

TOP_ORFS = CONSTRAINTS_DIR=$(abspath constraints/stirc) $(FLOW_ROUTER) $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base \
  PROJECT_DIR=$(CURDIR) TOP_BUILD=$(TOP_BUILD) LANE_VIEWS=$(LANE_VIEWS) NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES=$(TOP_SYNTH)/stirc.v SDC_FILE=$(TOP_SDC)

.PHONY: synth-top floorplan-top place-top

# synthesis; stirc_lane is read for its ports alone
$(TOP_SYNTH)/files.f: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(TOP_RTL) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(TOP_SYNTH)/stirc.v: $(TOP_SYNTH)/files.f $(TOP_RTL) $(TOP_SDC_FILES)
	CONSTRAINTS_DIR=$(abspath constraints/stirc) SYNTH_BLACKBOXES=stirc_lane \
	  $(call synthesize,stirc,$(TOP_SYNTH)/files.f,$(TOP_SDC),$(TOP_SYNTH),)

synth-top: $(TOP_SYNTH)/stirc.v

# flow, stage by stage
$(TOP_RESULTS)/1_synth.odb: $(TOP_SYNTH)/stirc.v $(TOP_SDC_FILES) $(TOP_CONFIG)
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_SYNTH)/stirc.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_HOOKS) $(LANE_VIEWS)/stirc_lane.lef
	$(TOP_ORFS) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
	  do-2_floorplan do-2_floorplan.sdc

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_RESULTS)/3_place.odb
