# continuous integration: each step is a target, and `make ci` runs them all
# and closes with one line of counts

# CI runs alone on the machine, so the mutant runs take most of its cores
CI_JOBS ?= 12

CI_STEPS = ci-function-lane ci-function-top ci-function-derivative ci-lane ci-floorplan-lane ci-early-lane ci-early-top \
  ci-bist-fault ci-unit ci-formal

.PHONY: ci $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# RTL, bench and mutants at both levels of the product
ci-function-lane:
	signoff run signoff/$(LANE_NAME).toml --only lock,design,bench,coverage,mutants --out $(OUT)/ci/function_lane -j $(CI_JOBS)

ci-function-top:
	signoff run signoff/$(TOP_NAME).toml --only lock,design,bench,coverage,mutants --out $(OUT)/ci/function_top -j $(CI_JOBS)

# the 128-carrier derivative's design, bench and coverage at both levels, with
# its two MACs; its mutants and layout are left to make signoff
ci-function-derivative:
	signoff run signoff/stirc128_lane.toml --only lock,design,bench,coverage --out $(OUT)/ci/function_lane128 -j $(CI_JOBS)
	signoff run signoff/stirc128.toml --only lock,design,bench,coverage --out $(OUT)/ci/function_top128 -j $(CI_JOBS)

# the placed lane held to the floorplan and scan targets
ci-floorplan-lane: $(LANE_RESULTS)/3_3_place_gp.odb
	CHECK_DB=$< CHECK_LEVEL=lane CHECK_CONFIG=$(LANE_CONFIG) CHECK_UTILIZATION=53 \
	  $(call route_script,$(LANE_SCRIPTS)/check_floorplan.tcl,$(OUT)/ci/floorplan_lane.log)

# constraints and taps before routing: the lane on its placed DEF, the top on its netlist
ci-early-lane: $(LANE_BUILD)/3_3_place_gp.def
	signoff run signoff/$(LANE_NAME).toml --early $< --out $(OUT)/ci/early_lane -j 4

ci-early-top: $(TOP_SYNTH)/stirc.v
	signoff run signoff/$(TOP_NAME).toml --early $< --out $(OUT)/ci/early_top -j 4

# BIST finds a stuck-at cell planted in a copy of the memory model
ci-bist-fault:
	python3 tests/bist_fault/run.py

# the unit testbenches
ci-unit: unit

# the formal proofs but the solver's first_pending, which takes about six
# minutes with its planted fault and runs in make formal and make signoff
ci-formal: formal-half formal-known formal-known2 formal-load formal-load2

# the whole rebuild to GDS of both products, side by side: for each, the
# layouts, the sign-off command at both levels, whole and as a release, the
# project's own checks and the hand-off views. The two runs of a level go side
# by side once its layouts are built, with the solver's formal proofs beside
# them, and the top's wait for the lane's whole run, whose report they read,
# beside the top's strict antenna run. Each step
# runs even when an earlier one fails.
# Each product's log is $(SIGNOFF_LOG_DIR)/PRODUCT.log, and each step's
# $(SIGNOFF_LOG_DIR)/PRODUCT/STEP.log.
SIGNOFF_PARALLEL = run-signoff-lane+run-release-lane+formal run-signoff-top+run-release-top+antenna-top
SIGNOFF_STEPS = layouts $(SIGNOFF_PARALLEL) checks-flat checks-lane check-chains-top floorplan-top-final gate views
SIGNOFF_LOG_DIR ?= build/logs
SIGNOFF_JOBS ?= 4

.PHONY: signoff signoff-product layouts signoff-lane signoff-top release-lane release-top checks-flat checks-lane \
  check-chains-top floorplan-top-final gate views antenna-top

signoff:
	@mkdir -p $(SIGNOFF_LOG_DIR)
	@for product in $(PRODUCTS); do \
	  $(MAKE) --no-print-directory PRODUCT=$$product CI_JOBS=$(SIGNOFF_JOBS) signoff-product \
	    > $(SIGNOFF_LOG_DIR)/$$product.log 2>&1 & \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	for product in $(PRODUCTS); do echo "== $$product"; tail -n 1 $(SIGNOFF_LOG_DIR)/$$product.log; done; \
	test $$failed -eq 0

signoff-product:
	@mkdir -p $(SIGNOFF_LOG_DIR)/$(PRODUCT); passed=0; failed=0; \
	for group in $(SIGNOFF_STEPS); do \
	  steps=$${group//+/ }; pids=""; \
	  for step in $$steps; do \
	    echo "== $(PRODUCT) $$step"; \
	    $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOG_DIR)/$(PRODUCT)/$$step.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  set -- $$steps; \
	  for pid in $$pids; do \
	    if wait $$pid; then passed=$$((passed + 1)); echo "passed: $(PRODUCT) $$1"; \
	    else failed=$$((failed + 1)); echo "sign-off step failed: $(PRODUCT) $$1"; fi; \
	    tail -n 1 $(SIGNOFF_LOG_DIR)/$(PRODUCT)/$$1.log; shift; \
	  done; \
	done; \
	echo "$(PRODUCT): $$passed passed, $$failed failed"; \
	test $$failed -eq 0

layouts: lane views-lane gds-top views-stirc_lane

# the runs alone, on layouts already built: two make calls side by side that
# both checked the layouts' stamps would race on the stamp files
RUN_SIGNOFF_LANE = signoff run signoff/$(LANE_NAME).toml -j $(CI_JOBS)
RUN_SIGNOFF_TOP = signoff run signoff/$(TOP_NAME).toml -j $(CI_JOBS)
RUN_RELEASE_LANE = signoff run signoff/$(LANE_NAME).toml --release --out $(OUT)/release/stirc_lane -j $(CI_JOBS)
RUN_RELEASE_TOP = signoff run signoff/$(TOP_NAME).toml --release --out $(OUT)/release/stirc -j $(CI_JOBS)

.PHONY: run-signoff-lane run-signoff-top run-release-lane run-release-top

run-signoff-lane:
	$(RUN_SIGNOFF_LANE)

run-signoff-top:
	$(RUN_SIGNOFF_TOP)

run-release-lane:
	$(RUN_RELEASE_LANE)

run-release-top:
	$(RUN_RELEASE_TOP)

signoff-lane: lane views-lane
	$(RUN_SIGNOFF_LANE)

signoff-top: gds-top views-stirc_lane
	$(RUN_SIGNOFF_TOP)

# A release allows nothing open and leaves out extra benches; the top's
# release reads the lane's report of the step above.
release-lane: lane views-lane
	$(RUN_RELEASE_LANE)

release-top: gds-top views-stirc_lane
	$(RUN_RELEASE_TOP)

floorplan-top-final: $(TOP_RESULTS)/6_final.odb
	CHECK_DB=$< CHECK_LEVEL=top CHECK_CONFIG=$(TOP_CONFIG) CHECK_UTILIZATION=53 \
	  $(call route_script,$(LANE_SCRIPTS)/check_floorplan.tcl,$(OUT)/floorplan_top.log)
