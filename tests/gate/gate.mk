# simulation checks on the routed netlists and the RTL top
#
# Each runs on whatever netlists the flow left last; GATE_LANE_NETLIST and
# GATE_TOP_NETLIST take others. The simulators' and synthesis' commands come
# from tools/tools.mk, and every check fails without them. The checks read
# the product's committed test definitions (tests/defs, and tests/defs/stirc128
# for the derivative), or those in GATE_DEFS.

GATE_CHECKS := gate-bist gate-bist-fault gate-bist-bench gate-bist-two-state gate-scan gate-known gate-known-netlist \
  test-defs-check

.PHONY: gate $(GATE_CHECKS) test-defs

export GATE_SIMULATOR = $(FOUR_STATE_SIM)
export GATE_TWO_STATE_SIM = $(TWO_STATE_SIM)
export GATE_CELL_MODELS = $(CELL_MODELS)
export GATE_BUILD = $(abspath $(OUT))/gate

# the product's netlists, design file, defines and committed definitions;
# GATE_LANE_NETLIST and GATE_TOP_NETLIST on make's command line take others.
# Set with := so that a product's make called from another product's (as make
# signoff does) does not inherit the other's netlists from the environment.
export GATE_LANE_NETLIST := $(LANE_RESULTS)/6_final.v
export GATE_TOP_NETLIST := $(TOP_RESULTS)/6_final.v
export GATE_DESIGN := $(TOP_DESIGN)
export GATE_LIMITS := signoff/$(TOP_NAME).limits.toml
export GATE_RTL_DEFINES := $(RTL_DEFINES)
ifeq ($(PRODUCT),stirc)
export GATE_COMMITTED_DEFS := tests/defs
export GATE_REWRITE := make test-defs
else
export GATE_COMMITTED_DEFS := tests/defs/$(PRODUCT)
export GATE_REWRITE := make PRODUCT=$(PRODUCT) test-defs
endif

gate: $(GATE_CHECKS)

# March C- through the TAP as the BIST definition gives it, both levels' netlists
gate-bist:
	python3 tests/gate/bist.py

# a stuck-at cell in lane 2's prefiltered memory, planted in a copy of its
# model, must set exactly that memory's flag; GATE_FAULT takes another
GATE_FAULT ?= u_lane2.u_mem_pref.g_256x32.u_macro:0x5A:7:0

gate-bist-fault:
	python3 tests/gate/bist.py --name bist_fault --plant $(GATE_FAULT) --expect-fault

# the testbench's own BIST run, with bursts through the lanes after it
gate-bist-bench:
	python3 tests/gate/bist.py --name bist_bench --bench

# the BIST run again in two states from a random start, with cells from Liberty
gate-bist-two-state:
	python3 tests/gate/bist.py --name bist_two_state --two-state

# shift mode at 25 MHz through all 48 chains, in the order of the chain definitions
gate-scan:
	python3 tests/gate/scan.py

# the top in four states: control outputs known after reset, in the RTL and
# in the routed netlists
gate-known:
	python3 tests/gate/known.py

gate-known-netlist:
	python3 tests/gate/known.py --name known_netlist --netlists

# chain, BIST and test pin definitions from the routed netlists; the BIST
# definition takes its cycle count from the last gate-bist run
test-defs:
	python3 tests/gate/test_defs.py --out $(GATE_BUILD)/defs

test-defs-check: gate-bist
	python3 tests/gate/test_defs.py --out $(GATE_BUILD)/defs --check
