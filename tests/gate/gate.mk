# simulation checks on the routed netlists and the RTL top
#
# Each runs on whatever netlists the flow left last; GATE_LANE_NETLIST,
# GATE_TOP_NETLIST, GATE_LANE_CHAINS and GATE_TOP_CHAINS take others. The
# four-state simulator's command comes from tools/tools.mk as FOUR_STATE_SIM,
# and every check fails without it.

GATE_CHECKS := gate-bist gate-bist-fault gate-scan gate-known gate-known-netlist

.PHONY: gate $(GATE_CHECKS) gate-bist-two-state

export GATE_SIMULATOR = $(FOUR_STATE_SIM)
export GATE_BUILD = $(abspath $(OUT))/gate

gate: $(GATE_CHECKS)

# March C- through the TAP, both levels' netlists, within 50,000 cycles
gate-bist:
	python3 tests/gate/bist.py

# a stuck-at cell in lane 2's prefiltered memory, planted in a copy of its
# model, must set exactly that memory's flag
gate-bist-fault:
	python3 tests/gate/bist.py --name bist_fault --plant 2:32:0x5A:7:0 --expect-fault

# the BIST run again in Verilator, two states from a random start; its build
# takes about 7 minutes, so it is not part of gate
gate-bist-two-state:
	python3 tests/gate/bist.py --name bist_two_state --two-state

# shift mode at 25 MHz through all 48 chains
gate-scan:
	python3 tests/gate/scan.py

# the top in four states: control outputs known after reset, in the RTL and
# in the routed netlists
gate-known:
	python3 tests/gate/known.py

gate-known-netlist:
	python3 tests/gate/known.py --name known_netlist --netlists
