# formal proofs of the project's own, with the open prover
#
# formal-solver-half: in the solver, half is 0 in every reachable state of
# PHASE_DIAG (tests/formal/solver_half_check.sv). The same proof on a copy
# of the solver with half set on the way into PHASE_DIAG must end in a
# counterexample, or the target fails.

FORMAL_BUILD := $(abspath $(OUT))/formal

.PHONY: formal formal-solver-half

formal: formal-solver-half

formal-solver-half:
	tests/formal/prove_solver_half.sh $(FORMAL_BUILD)/solver_half design
	@tests/formal/prove_solver_half.sh $(FORMAL_BUILD)/solver_half_fault fault; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "solver half: the planted fault is found"; \
	  else echo "solver half: the planted fault was not found (exit $$status)"; exit 1; fi
