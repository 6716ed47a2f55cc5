# checks of the routed hierarchy that sign-off does not make: flat timing of
# the top with the lanes linked in, clock insertion and skew from it, and the
# hold repair's share of cell area at each level
#
# Included after the lane's and the top's parts of the Makefile, whose result
# folders it reads. Each session takes CHECKS_THREADS threads, so
# `make -k -j2 checks-flat` stays within four and runs every check.

CHECKS_BUILD := $(abspath $(OUT))/checks
CHECKS_THREADS ?= 2
FLAT_LANE_RESULTS ?= $(LANE_RESULTS)
FLAT_TOP_RESULTS ?= $(TOP_RESULTS)
FLAT_MODES := func jtag bist shift capture
FLAT_CORNERS := slow fast

# libraries by corner
FLAT_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
FLAT_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Sign-off's RC corners: the flow extracts nominal parasitics, and sign-off
# takes their capacitance 12% higher at the slow corner and 12% lower at the
# fast one. Each level's SPEF is rescaled so by its capacitance unit, here and
# in the hand-off views.
C_SCALE_slow := 1.12
C_SCALE_typ := 1
C_SCALE_fast := 0.88
FLAT_SPEFS := $(foreach level,lane top,$(foreach c,$(FLAT_CORNERS),$(CHECKS_BUILD)/spef/$(level)_$(c).spef))
flat_spef = $(CHECKS_BUILD)/spef/$(1)_$(2).spef

$(CHECKS_BUILD)/spef/lane_%.spef: FORCE
	$(call scale_spef,$(FLAT_LANE_RESULTS)/6_final.spef,$(C_SCALE_$*),$@)

$(CHECKS_BUILD)/spef/top_%.spef: FORCE
	$(call scale_spef,$(FLAT_TOP_RESULTS)/6_final.spef,$(C_SCALE_$*),$@)

# $(call scale_spef,NOMINAL,FACTOR,OUTPUT), which fails unless the nominal
# file states its capacitance in plain picofarads
scale_spef = @mkdir -p $(dir $(3)); \
  sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(2) PF/' $(1) > $(3).new && \
  grep -q '^\*C_UNIT $(2) PF$$' $(3).new && mv $(3).new $(3)

# The results are read as they stand and never rebuilt from here, so every
# session runs again on each call, and fails on a missing file.

flat_session = FLAT_CORNER=$(2) FLAT_LIBS="$(FLAT_LIBS_$(2))" \
  FLAT_TOP_NETLIST=$(FLAT_TOP_RESULTS)/6_final.v FLAT_LANE_NETLIST=$(FLAT_LANE_RESULTS)/6_final.v \
  FLAT_TOP_SPEF=$(call flat_spef,top,$(2)) \
  FLAT_LANE_SPEF=$(call flat_spef,lane,$(2)) \
  FLAT_CONSTRAINTS=$(abspath constraints/stirc) FLAT_REPORT=$(3) \
  $(call route_script,$(1),$(basename $(3)).log) > /dev/null

.PHONY: checks-flat flat-timing flat-clock hold-buffers

checks-flat: flat-timing flat-clock hold-buffers

# flat timing, one session a mode and corner
FLAT_TIMING_REPORTS := $(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),$(CHECKS_BUILD)/timing/$(m)_$(c).rpt))

$(CHECKS_BUILD)/timing/%.rpt: NUM_CORES = $(CHECKS_THREADS)
$(CHECKS_BUILD)/timing/%.rpt: FORCE
	@mkdir -p $(dir $@); rm -f $@
	FLAT_MODE=$(firstword $(subst _, ,$*)) \
	  $(call flat_session,flow/scripts/flat_timing.tcl,$(lastword $(subst _, ,$*)),$@)

$(FLAT_TIMING_REPORTS): $(FLAT_SPEFS)

flat-timing: $(FLAT_TIMING_REPORTS)
	tclsh flow/scripts/check_flat_timing.tcl $(CHECKS_BUILD)/timing | tee $(CHECKS_BUILD)/timing/summary.txt; \
	  exit $${PIPESTATUS[0]}

# insertion and skew, one session a corner
$(CHECKS_BUILD)/clock/clock_%.rpt: NUM_CORES = $(CHECKS_THREADS)
$(CHECKS_BUILD)/clock/clock_%.rpt: FORCE
	@mkdir -p $(dir $@); rm -f $@
	$(call flat_session,flow/scripts/flat_clock.tcl,$*,$@)

$(foreach c,$(FLAT_CORNERS),$(CHECKS_BUILD)/clock/clock_$(c).rpt): $(FLAT_SPEFS)

flat-clock: $(foreach c,$(FLAT_CORNERS),$(CHECKS_BUILD)/clock/clock_$(c).rpt)
	tclsh flow/scripts/check_flat_clock.tcl $(CHECKS_BUILD)/clock | tee $(CHECKS_BUILD)/clock/summary.txt; \
	  exit $${PIPESTATUS[0]}

# hold repair against cell area, each level alone
hold-buffers: NUM_CORES = 1
hold-buffers:
	@mkdir -p $(CHECKS_BUILD)/hold
	status=0; \
	for level in stirc_lane:$(FLAT_LANE_RESULTS) stirc:$(FLAT_TOP_RESULTS); do \
	  name=$${level%%:*}; \
	  CHECK_DB=$${level#*:}/6_final.odb $(call route_script,flow/scripts/check_hold_buffers.tcl,$(CHECKS_BUILD)/hold/$$name.log) \
	    > /dev/null || status=1; \
	  grep -v '^\(read\|generated-by\)' $(CHECKS_BUILD)/hold/$$name.log; \
	done; \
	exit $$status

# antennas of the merged top. Sign-off runs the kit's antenna deck, which
# takes a diode anywhere on a net as protection on every layer; the top's
# nets into the lanes reach a diode only through the lanes' upper metal.
# This run derives a copy of the deck that counts a diode only on the layers
# that already join it, and fails on any marker.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: antenna-top

$(CHECKS_BUILD)/antenna/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(dir $@)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
	  -e 's/{ var =>/{ "d" => diode, var =>/' \
	  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 4

antenna-top: $(CHECKS_BUILD)/antenna/strict.drc
	rm -f $(CHECKS_BUILD)/antenna/stirc.lyrdb
	klayout -b -r $< -rd input=$(TOP_RESULTS)/6_final.gds -rd topcell=stirc \
	  -rd report=$(CHECKS_BUILD)/antenna/stirc.lyrdb -rd threads=1 > $(CHECKS_BUILD)/antenna/stirc.log 2>&1
	$(ANTENNA_PYTHON) flow/scripts/check_antenna.py $(CHECKS_BUILD)/antenna/stirc.lyrdb --name stirc \
	  | tee $(CHECKS_BUILD)/antenna/summary.txt; exit $${PIPESTATUS[0]}
