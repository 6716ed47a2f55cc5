# formal proofs of the project's own, with the open prover
#
# Each proves a property of one module or of the lane (tests/formal/*_check.sv)
# and then runs the same proof on a copy with a planted fault, which must end
# in a counterexample, or the target fails (prove.sh lists the faults):
#
# formal-half: in the solver, half is 0 in every reachable state of
#   PHASE_DIAG (under 10 s; the fault under a minute).
# formal-first: in the solver, first_pending never decides a stall (about 6
#   minutes; the fault under a minute).
# formal-known, formal-known2: in the MAC unit's sequencer at one and two
#   MACs, the residual registers load only after the known sums have loaded
#   since reset (under a second each).
# formal-load, formal-load2: in the lane at one and two MACs, with the units
#   other than the control and the MAC unit cut out, no prefilter load comes
#   with a product past the last (about 10 s each, and their faults).

FORMAL_BUILD := $(abspath $(OUT))/formal
FORMAL_PROPERTIES := half first known known2 load load2

.PHONY: formal $(addprefix formal-,$(FORMAL_PROPERTIES))

formal: $(addprefix formal-,$(FORMAL_PROPERTIES))

$(addprefix formal-,$(FORMAL_PROPERTIES)): formal-%:
	tests/formal/prove.sh $* $(FORMAL_BUILD)/$* design
	@tests/formal/prove.sh $* $(FORMAL_BUILD)/$*_fault fault; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "$*: the planted fault is found"; \
	  else echo "$*: the planted fault was not found (exit $$status)"; exit 1; fi
