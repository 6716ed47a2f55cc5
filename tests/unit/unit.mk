# unit testbenches, each built in two states by the simulator against the RTL it tests
#
# A run passes only when the simulator exits normally and the last line that
# the bench prints is its pass line. Every run is made again on each call.

UNIT_BUILD := $(abspath $(OUT))/unit
UNIT_JOBS ?= 4
UNIT_SECONDS ?= 60

# bench.run
UNIT_LANE_RUNS := normal pressure malformed bist wrong_code stress reset scan_reset bist_mid_burst
UNIT_RUNS ?= bist_tb.default clock_gate_tb.default dispatch_merge_tb.default lane_cholesky_tb.default \
  lane_estimate_tb.default lane_mac_tb.mac1 lane_mac_tb.mac2 lane_mac_tb.mac3 lane_viterbi_tb.default \
  ring_regs_tb.default ring_reset_tb.default rst_sync_tb.default \
  $(addprefix stirc_lane_tb.,$(UNIT_LANE_RUNS)) stirc_lane_reset_tb.narrow stirc_lane_reset_tb.wide tap_tb.default \
  tap_bist_tb.default

.PHONY: unit

# design files
unit_design = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))[sys.argv[2]])' $(1) $(2))
UNIT_LANE_FILES := $(call unit_design,designs/stirc_lane.json,files)
UNIT_TOP_FILES := $(call unit_design,designs/stirc.json,files)
UNIT_SRAM_FILES := $(foreach m,$(filter RM_%,$(call unit_design,designs/stirc_lane.json,macros)),$(SRAM_DIR)/verilog/$(m).v) \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# own model of the kit's clock gate
UNIT_CELL_FILES := tests/models/sg13g2_slgcp_1.sv
UNIT_GATE_FILES := $(filter %/clock_gate.sv,$(UNIT_LANE_FILES)) $(UNIT_CELL_FILES)

# RTL under each bench
unit_rtl.bist_tb := $(filter %/stirc_bist.sv %/sync_bit.sv,$(UNIT_TOP_FILES))
unit_rtl.clock_gate_tb := $(UNIT_GATE_FILES)
unit_rtl.dispatch_merge_tb := $(filter %/stirc_dispatch.sv %/stirc_merge.sv,$(UNIT_TOP_FILES))
unit_rtl.lane_cholesky_tb := $(filter %/lane_cholesky.sv %/lane_cholesky_divider.sv,$(UNIT_LANE_FILES)) $(UNIT_GATE_FILES)
unit_rtl.lane_estimate_tb := $(filter %/lane_estimate.sv,$(UNIT_LANE_FILES)) $(UNIT_GATE_FILES)
unit_rtl.lane_mac_tb := $(filter %/lane_mac.sv %/lane_mac_unit.sv,$(UNIT_LANE_FILES)) $(UNIT_GATE_FILES)
unit_rtl.lane_viterbi_tb := $(filter rtl/lane/lane_viterbi%,$(UNIT_LANE_FILES)) $(UNIT_GATE_FILES)
unit_rtl.ring_regs_tb := $(filter %/stirc_ring.sv %/stirc_regs.sv %/rst_sync.sv %/sync_bit.sv,$(UNIT_TOP_FILES))
unit_rtl.ring_reset_tb := $(unit_rtl.ring_regs_tb)
unit_rtl.rst_sync_tb := $(filter %/rst_sync.sv,$(UNIT_LANE_FILES))
unit_rtl.stirc_lane_tb := $(UNIT_LANE_FILES) $(UNIT_SRAM_FILES) $(UNIT_CELL_FILES)
unit_rtl.stirc_lane_reset_tb := $(unit_rtl.stirc_lane_tb)
unit_rtl.tap_tb := $(filter %/stirc_tap.sv %/sync_bit.sv %/sync_bit_clear.sv %/rst_sync.sv,$(UNIT_TOP_FILES))
unit_rtl.tap_bist_tb := $(filter %/stirc_tap.sv %/stirc_bist.sv %/sync_bit.sv %/sync_bit_clear.sv %/rst_sync.sv,$(UNIT_TOP_FILES))

# shared bench code
unit_includes.ring_regs_tb := tests/unit/ring_regs_dut.svh
unit_includes.ring_reset_tb := tests/unit/ring_regs_dut.svh
unit_includes.tap_tb := tests/unit/tap_tasks.svh
unit_includes.tap_bist_tb := tests/unit/tap_tasks.svh

# vectors, plusargs and run folder where a bench needs them
unit_vectors.lane_cholesky_tb := cholesky
unit_vectors.lane_estimate_tb := mac
unit_vectors.lane_mac_tb := mac
unit_vectors.lane_viterbi_tb := viterbi

unit_plusargs.lane_cholesky_tb.default := +vectors=$(UNIT_BUILD)/vectors/cholesky
unit_plusargs.lane_viterbi_tb.default := +cases=$(UNIT_BUILD)/vectors/viterbi
$(foreach run,$(UNIT_LANE_RUNS),$(eval unit_plusargs.stirc_lane_tb.$(run) := +run=$(run)))
$(foreach run,narrow wide,$(eval unit_plusargs.stirc_lane_reset_tb.$(run) := +pulse=$(run)))

# The estimator and MAC array benches read their vectors from the folder they
# run in, and the lane bench reads tests/cases from the checkout.
unit_folder.lane_estimate_tb := $(UNIT_BUILD)/vectors/mac
unit_folder.lane_mac_tb := $(UNIT_BUILD)/vectors/mac
unit_folder.stirc_lane_tb := $(CURDIR)
unit_folder.stirc_lane_reset_tb := $(CURDIR)

unit_pass.lane_cholesky_tb := PASS

# one build for each MAC count
$(foreach count,1 2 3,$(eval unit_parameters.lane_mac_tb.mac$(count) := -GMAC_COUNT=$(count)))

# $(call unit_run_rules,BENCH,RUN): the run's result, and the build it needs
unit_sim = $(UNIT_BUILD)/$(1)/$(if $(unit_parameters.$(1).$(2)),$(2),build)/sim

define unit_run_rules
UNIT_RESULTS += $(UNIT_BUILD)/$(1)/$(2).result

$(call unit_sim,$(1),$(2)): UNIT_TOP := $(1)
$(call unit_sim,$(1),$(2)): UNIT_PARAMETERS := $(unit_parameters.$(1).$(2))
$(call unit_sim,$(1),$(2)): tests/unit/$(1).sv $(unit_rtl.$(1)) $(unit_includes.$(1)) tests/unit/unit.mk

$(UNIT_BUILD)/$(1)/$(2).result: UNIT_BENCH := $(1)
$(UNIT_BUILD)/$(1)/$(2).result: UNIT_RUN := $(2)
$(UNIT_BUILD)/$(1)/$(2).result: UNIT_SIM := $(call unit_sim,$(1),$(2))
$(UNIT_BUILD)/$(1)/$(2).result: UNIT_PLUSARGS := $(unit_plusargs.$(1).$(2))
$(UNIT_BUILD)/$(1)/$(2).result: UNIT_FOLDER := $(or $(unit_folder.$(1)),$(UNIT_BUILD)/$(1))
$(UNIT_BUILD)/$(1)/$(2).result: UNIT_PASS := $(or $(unit_pass.$(1)),BENCH PASS)
$(UNIT_BUILD)/$(1)/$(2).result: UNIT_VECTORS := $(if $(unit_vectors.$(1)),$(UNIT_BUILD)/vectors/$(unit_vectors.$(1)))
$(UNIT_BUILD)/$(1)/$(2).result: $(call unit_sim,$(1),$(2)) \
  $(if $(unit_vectors.$(1)),$(UNIT_BUILD)/vectors/$(unit_vectors.$(1))/done)
endef

UNIT_RESULTS :=
$(foreach run,$(UNIT_RUNS),$(eval $(call unit_run_rules,$(basename $(run)),$(patsubst .%,%,$(suffix $(run))))))

# Builds and vectors that fail leave no target and stop nothing, so that
# every other run still goes ahead and the runs that need them fail.

# build
# The C++ build is made by a make of its own, which would join this make's
# jobs under -j, so it is given none of its flags. Each build starts in an
# empty folder, because a rebuild over an earlier one could link a stale
# object of the bench's C++ calls, and those calls then did nothing.
$(UNIT_BUILD)/%/sim:
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "unit: building $(UNIT_TOP) $(UNIT_PARAMETERS)"
	@MAKEFLAGS= $(TWO_STATE_SIM) --binary --timing -j $(UNIT_JOBS) -Wno-fatal +define+FUNCTIONAL +incdir+tests/unit $(UNIT_PARAMETERS) \
	  --top-module $(UNIT_TOP) --Mdir $(@D) -o sim $(filter %.sv %.v,$^) > $(@D)/build.log 2>&1 \
	  || echo "unit: $(UNIT_TOP) did not build, see $(@D)/build.log"

# vectors from the lane model
# numpy's BLAS would start a thread for every core, so it is held to one.
$(UNIT_BUILD)/vectors/%/done: tests/unit/gen_lane_%.py $(wildcard model/*.py) $(wildcard tests/cases/*.hex)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "unit: writing $* vectors"
	@PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=1 python3 $< --out $(@D) > $(@D).log 2>&1 \
	  && touch $@ || echo "unit: no $* vectors, see $(@D).log"

# run: bench, run, PASS or FAIL, seconds and the cause of a failure
# The simulator's output is line-buffered, so that the log of a run stopped
# at its time-out still holds what the bench printed.
$(UNIT_BUILD)/%.result: FORCE
	@mkdir -p $(@D) $(UNIT_FOLDER)
	@rm -f $@ $(@:.result=.log)
	@log=$(@:.result=.log); note=; seconds=-; \
	if [ ! -x $(UNIT_SIM) ]; then \
	  note="no log, not built (see $(dir $(UNIT_SIM))build.log)"; \
	elif [ -n "$(UNIT_VECTORS)" ] && [ ! -f $(UNIT_VECTORS)/done ]; then \
	  note="no log, no vectors (see $(UNIT_VECTORS).log)"; \
	else \
	  start=$$(date +%s.%N); \
	  ( cd $(UNIT_FOLDER) && exec timeout -k 10 $(UNIT_SECONDS) stdbuf -oL $(UNIT_SIM) +verilator+quiet $(UNIT_PLUSARGS) ) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{ printf "%.2f", $$2 - $$1 }'); \
	  last=$$(grep -v -e '^- .*: Verilog \$$finish$$' -e '^[[:space:]]*$$' $$log | tail -n 1); \
	  if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	    note="time-out after $(UNIT_SECONDS) s"; \
	  elif [ ! -s $$log ]; then \
	    note="no log"; \
	  elif [ $$status -ne 0 ]; then \
	    note="exit $$status: $$(grep -m 1 '%Error' $$log || echo "$$last")"; \
	  elif [ "$$last" != "$(UNIT_PASS)" ]; then \
	    note="last line: $$last"; \
	  fi; \
	fi; \
	result=PASS; \
	if [ -n "$$note" ]; then result=FAIL; fi; \
	printf '%-18s %-15s %-6s %8s  %s\n' $(UNIT_BENCH) $(UNIT_RUN) $$result $$seconds "$$note" > $@

unit: $(UNIT_RESULTS)
	@{ printf '%-18s %-15s %-6s %8s  %s\n' bench run result seconds note; cat $^; } > $(UNIT_BUILD)/summary.txt
	@passed=$$(awk 'NR > 1 && $$3 == "PASS"' $(UNIT_BUILD)/summary.txt | wc -l); \
	failed=$$(awk 'NR > 1 && $$3 != "PASS"' $(UNIT_BUILD)/summary.txt | wc -l); \
	echo "unit: $$passed passed, $$failed failed" >> $(UNIT_BUILD)/summary.txt; \
	cat $(UNIT_BUILD)/summary.txt; \
	test $$failed -eq 0

# Each build takes UNIT_JOBS threads, so builds and runs go one at a time
# even under make -j.
.NOTPARALLEL: unit $(UNIT_RESULTS)
