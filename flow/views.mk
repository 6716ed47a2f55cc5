# hand-off views of the lane and the top, from their final routed databases
#
# Each product's views lie in its own build folder, and their Liberty libraries
# carry the product's name (stirc_lane_slow, stirc128_lane_slow); the cells
# are stirc_lane and stirc in both.
#
# Included after the lane's and the top's parts of the Makefile, whose result
# folders it reads. Every router session takes VIEWS_THREADS threads.
#
# The databases are read as they stand and never built from here, because a
# layout script changed in the working tree would otherwise set off a layout
# run: `make route-lane gds-top` builds them. A level's views are redone when
# the content of its final database or layout changes.

VIEWS_BUILD := $(abspath $(OUT))/views
VIEWS_THREADS ?= 4
VIEWS_LANE := $(VIEWS_BUILD)/stirc_lane
VIEWS_TOP := $(VIEWS_BUILD)/stirc
VIEWS_CORNERS := slow typ fast
VIEWS_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

$(VIEWS_BUILD)/%: NUM_CORES = $(VIEWS_THREADS)

# libraries by corner, for the lane and for the top with the lane's views
VIEWS_CELLS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
VIEWS_CELLS_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
VIEWS_CELLS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
VIEWS_SRAMS_slow := $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
VIEWS_SRAMS_typ := $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
VIEWS_SRAMS_fast := $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
views_libs_stirc_lane = $(VIEWS_CELLS_$(1)) $(VIEWS_SRAMS_$(1))
views_libs_stirc = $(VIEWS_CELLS_$(1)) $(VIEWS_LANE)/stirc_lane_$(1).lib

# LEF that the read-back takes as the views' surroundings
VIEWS_LEFS_stirc_lane := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
VIEWS_LEFS_stirc := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(VIEWS_LANE)/stirc_lane.lef

VIEWS_MODES_stirc_lane := func bist shift capture
VIEWS_MODES_stirc := func jtag bist shift capture

.PHONY: views views-stirc_lane views-stirc views-check

views: views-stirc_lane views-stirc views-check

VIEWS_RESULTS_stirc_lane := $(LANE_RESULTS)
VIEWS_RESULTS_stirc := $(TOP_RESULTS)

$(VIEWS_BUILD)/%/database.sum: FORCE
	@for file in $(VIEWS_RESULTS_$*)/6_final.odb $(VIEWS_RESULTS_$*)/6_final.gds; do \
	  test -r $$file || { echo "views: cannot read $$file"; exit 1; }; done
	$(call content_stamp,$(VIEWS_RESULTS_$*)/6_final.odb $(VIEWS_RESULTS_$*)/6_final.gds,)

# $(call level_views,LEVEL,RESULTS): abstract, netlists, parasitics, timing
# views and constraints of one level
#
# The platform's extraction rules hold one RC corner, the typical one; the slow
# and the fast parasitics rescale it as sign-off does. Each timing view is
# written in a session of its own, from its corner's parasitics and the main
# mode's constraints without the ports' driving cell.
define level_views
$(VIEWS_BUILD)/$(1)/$(1).v $(VIEWS_BUILD)/$(1)/$(1).pg.v $(VIEWS_BUILD)/$(1)/$(1).lef &: \
    $(VIEWS_BUILD)/$(1)/database.sum flow/scripts/views_block.tcl
	@mkdir -p $(VIEWS_BUILD)/$(1)
	VIEW_DB=$(2)/6_final.odb VIEW_DIR=$(VIEWS_BUILD)/$(1) \
	  $$(call route_script,flow/scripts/views_block.tcl,$(VIEWS_BUILD)/$(1)/block.log) > /dev/null

$(VIEWS_BUILD)/$(1)/$(1)_typ.spef: $(VIEWS_BUILD)/$(1)/database.sum flow/scripts/views_extract.tcl
	@mkdir -p $(VIEWS_BUILD)/$(1)
	VIEW_DB=$(2)/6_final.odb VIEW_RULES=$(VIEWS_RULES) VIEW_SPEF=$$@ \
	  $$(call route_script,flow/scripts/views_extract.tcl,$(VIEWS_BUILD)/$(1)/extract.log) > /dev/null

$(VIEWS_BUILD)/$(1)/$(1)_slow.spef $(VIEWS_BUILD)/$(1)/$(1)_fast.spef: $(VIEWS_BUILD)/$(1)/$(1)_%.spef: \
    $(VIEWS_BUILD)/$(1)/$(1)_typ.spef
	$$(call scale_spef,$$<,$$(C_SCALE_$$*),$$@)

$(foreach c,$(VIEWS_CORNERS),$(VIEWS_BUILD)/$(1)/$(1)_$(c).lib): $(VIEWS_BUILD)/$(1)/$(1)_%.lib: \
    $(VIEWS_BUILD)/$(1)/database.sum $(VIEWS_BUILD)/$(1)/$(1)_%.spef flow/scripts/views_timing.tcl $(wildcard constraints/$(1)/*.sdc)
	VIEW_DB=$(2)/6_final.odb VIEW_LIBS="$$(call views_libs_$(1),$$*)" VIEW_SPEF=$(VIEWS_BUILD)/$(1)/$(1)_$$*.spef \
	  VIEW_SDC=$(abspath constraints/$(1)/func.sdc) TIMING_VIEW=1 VIEW_LIBRARY=$(subst stirc,$(PRODUCT),$(1))_$$* VIEW_LIB=$$@ \
	  $$(call route_script,flow/scripts/views_timing.tcl,$(VIEWS_BUILD)/$(1)/timing_$$*.log) > /dev/null

# one file a mode, flat, as the mode's constraints apply to this layout
$(foreach m,$(VIEWS_MODES_$(1)),$(VIEWS_BUILD)/$(1)/$(1)_$(m).sdc): $(VIEWS_BUILD)/$(1)/$(1)_%.sdc: \
    $(VIEWS_BUILD)/$(1)/database.sum $(VIEWS_BUILD)/$(1)/$(1)_slow.spef flow/scripts/views_sdc.tcl $(wildcard constraints/$(1)/*.sdc) \
    $(call views_libs_$(1),slow)
	VIEW_DB=$(2)/6_final.odb VIEW_LIBS="$$(call views_libs_$(1),slow)" VIEW_SPEF=$(VIEWS_BUILD)/$(1)/$(1)_slow.spef \
	  VIEW_MODE_SDC=$(abspath constraints/$(1)/$$*.sdc) VIEW_SDC=$$@ \
	  $$(call route_script,flow/scripts/views_sdc.tcl,$(VIEWS_BUILD)/$(1)/sdc_$$*.log) > /dev/null

VIEWS_FILES_$(1) := $(addprefix $(VIEWS_BUILD)/$(1)/$(1),.v .pg.v .lef $(foreach c,$(VIEWS_CORNERS),_$(c).spef) \
  $(foreach c,$(VIEWS_CORNERS),_$(c).lib) $(foreach m,$(VIEWS_MODES_$(1)),_$(m).sdc))

# every view read back: the abstract and timing views beside the kit's, the
# netlists linked, the parasitics on every net and each mode's constraints
# on the netlist, with no warning of the timer
$(VIEWS_BUILD)/$(1)/readback.pass: $$(VIEWS_FILES_$(1)) $(VIEWS_LEFS_$(1)) $(call views_libs_$(1),slow) \
    flow/scripts/views_readback.tcl
	rm -f $$@
	for netlist in $(1).v $(1).pg.v; do \
	  VIEW_NAME=$(1) VIEW_LIBRARY_NAME=$(subst stirc,$(PRODUCT),$(1)) VIEW_DIR=$(VIEWS_BUILD)/$(1) \
	    VIEW_NETLIST=$(VIEWS_BUILD)/$(1)/$$$$netlist \
	    VIEW_LEFS="$(VIEWS_LEFS_$(1))" VIEW_LIBS="$$(call views_libs_$(1),slow)" VIEW_CORNERS="$(VIEWS_CORNERS)" \
	    VIEW_MODES="$(VIEWS_MODES_$(1))" \
	    $$(call route_script,flow/scripts/views_readback.tcl,$(VIEWS_BUILD)/$(1)/readback_$$$$netlist.log) \
	    > /dev/null || exit 1; \
	  if grep -E '^\[(WARNING|ERROR) [A-Z]+-[0-9]+\]' $(VIEWS_BUILD)/$(1)/readback_$$$$netlist.log; then \
	    echo "views: $(1): the timer warned on reading $$$$netlist and its views"; exit 1; fi; \
	  grep '^readback' $(VIEWS_BUILD)/$(1)/readback_$$$$netlist.log; \
	done
	touch $$@
endef

$(eval $(call level_views,stirc_lane,$(LANE_RESULTS)))
$(eval $(call level_views,stirc,$(TOP_RESULTS)))

$(foreach c,$(VIEWS_CORNERS),$(eval $(VIEWS_TOP)/stirc_$(c).lib: $(VIEWS_LANE)/stirc_lane_$(c).lib))

# layouts: the lane, the top with the lanes merged as the flow writes it, and
# the top with each lane as an empty cell that holds only its outline and pins
$(VIEWS_LANE)/stirc_lane.gds: $(VIEWS_LANE)/database.sum
	@mkdir -p $(dir $@)
	cp $(LANE_RESULTS)/6_final.gds $@

$(VIEWS_TOP)/stirc.gds: $(VIEWS_TOP)/database.sum
	@mkdir -p $(dir $@)
	cp $(TOP_RESULTS)/6_final.gds $@

$(VIEWS_TOP)/stirc_without_lanes.gds $(VIEWS_BUILD)/gds.pass &: $(VIEWS_TOP)/stirc.gds $(VIEWS_LANE)/stirc_lane.gds \
    flow/scripts/views_gds.py
	rm -f $(VIEWS_BUILD)/gds.pass
	$(PYTHON_EXE) flow/scripts/views_gds.py $(VIEWS_TOP)/stirc.gds $(VIEWS_LANE)/stirc_lane.gds \
	  $(VIEWS_TOP)/stirc_without_lanes.gds
	touch $(VIEWS_BUILD)/gds.pass

views-stirc_lane: $(VIEWS_LANE)/readback.pass $(VIEWS_LANE)/stirc_lane.gds
views-stirc: $(VIEWS_TOP)/readback.pass $(VIEWS_TOP)/stirc.gds $(VIEWS_BUILD)/gds.pass

# the top's timing views against flat timing, one session a corner
$(VIEWS_BUILD)/check/arcs_%.rpt: $(VIEWS_TOP)/stirc_%.lib $(VIEWS_TOP)/stirc.v $(VIEWS_LANE)/stirc_lane.v \
    $(VIEWS_TOP)/stirc_%.spef $(VIEWS_LANE)/stirc_lane_%.spef flow/scripts/views_arcs.tcl flow/scripts/flat_design.tcl
	@mkdir -p $(dir $@)
	rm -f $@
	FLAT_CORNER=$* FLAT_LIBS="$(VIEWS_CELLS_$*) $(VIEWS_SRAMS_$*)" \
	  FLAT_TOP_NETLIST=$(VIEWS_TOP)/stirc.v FLAT_LANE_NETLIST=$(VIEWS_LANE)/stirc_lane.v \
	  FLAT_TOP_SPEF=$(VIEWS_TOP)/stirc_$*.spef FLAT_LANE_SPEF=$(VIEWS_LANE)/stirc_lane_$*.spef \
	  FLAT_CONSTRAINTS=$(abspath constraints/stirc) FLAT_REPORT=$@ \
	  VIEW_LIB=$(VIEWS_TOP)/stirc_$*.lib VIEW_MODE_SDC=$(abspath constraints/stirc/func.sdc) \
	  $(call route_script,flow/scripts/views_arcs.tcl,$(VIEWS_BUILD)/check/arcs_$*.log) > /dev/null

views-check: $(foreach c,$(VIEWS_CORNERS),$(VIEWS_BUILD)/check/arcs_$(c).rpt)
	tclsh flow/scripts/check_top_liberty.tcl $(VIEWS_BUILD)/check $(VIEWS_CORNERS) | tee $(VIEWS_BUILD)/check/summary.txt; \
	  exit $${PIPESTATUS[0]}

# clock-to-output of the views at each corner, read as they stand: the lane's
# views that the top's layout reads, and the hand-off views of both levels
.PHONY: view-delays

view-delays:
	python3 flow/scripts/view_delays.py $(LANE_VIEWS) stirc_lane
	python3 flow/scripts/view_delays.py $(VIEWS_LANE) stirc_lane
	python3 flow/scripts/view_delays.py $(VIEWS_TOP) stirc
