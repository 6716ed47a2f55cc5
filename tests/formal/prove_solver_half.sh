#!/usr/bin/env bash
# Proves solver_half_check.sv on the solver's RTL, or on a planted fault.
#
#   prove_solver_half.sh RUN_DIR design   the solver as it is
#   prove_solver_half.sh RUN_DIR fault    half set on the way into PHASE_DIAG
#
# Exit 0: the property is proved. Exit 1: the prover found a counterexample.
# Exit 2: anything else (a missing file, an edit that did not apply, a failed
# model build, a time-out or an answer that is not read here).
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
run=$1
variant=$2
seconds=${PROOF_SECONDS:-600}

fail() { echo "solver half ($variant): $*" >&2; exit 2; }

rm -rf "$run" && mkdir -p "$run" || fail "cannot make $run"
rtl=$root/rtl/lane/lane_cholesky.sv
for file in "$rtl" "$root/rtl/lane/lane_cholesky_divider.sv" "$here/solver_half_check.sv" \
    "$here/clock_gate_free.sv" "$here/solver_half.ys"; do
  [ -r "$file" ] || fail "cannot read $file"
  cp "$file" "$run/" || fail "cannot copy $file"
done

# The reader does not take the solver's two concurrent assertions: each is
# dropped, from its first line to the line that ends it.
awk '/assert property/ {skip = 1} skip && /;[[:space:]]*$/ {skip = 0; next} !skip' "$rtl" > "$run/lane_cholesky.sv"
before=$(grep -c 'assert property' "$rtl")
after=$(grep -c 'assert property' "$run/lane_cholesky.sv")
removed=$(( $(wc -l < "$rtl") - $(wc -l < "$run/lane_cholesky.sv") ))
[ "$before" -eq 2 ] && [ "$after" -eq 0 ] && [ "$removed" -eq 4 ] ||
  fail "expected to drop 2 concurrent assertions of 2 lines each, found $before, left $after, dropped $removed lines"

if [ "$variant" = fault ]; then
  count=$(grep -c 'phase_next = PHASE_DIAG;' "$run/lane_cholesky.sv")
  [ "$count" -eq 1 ] || fail "the fault's line occurs $count times"
  sed -i 's/phase_next = PHASE_DIAG;/phase_next = PHASE_DIAG; half_next = 1'"'"'b1;/' "$run/lane_cholesky.sv"
  grep -q "phase_next = PHASE_DIAG; half_next = 1'b1;" "$run/lane_cholesky.sv" || fail "the fault was not planted"
elif [ "$variant" != design ]; then
  fail "unknown variant"
fi

(cd "$run" && yosys -q -l model.log -s solver_half.ys > /dev/null 2>&1) || fail "model build failed, see $run/model.log"
[ -s "$run/model.aig" ] || fail "no model written"

(cd "$run" && timeout "$seconds" yosys-abc -c 'read_aiger model.aig; fold; strash; print_stats; pdr' > proof.log 2>&1)
status=$?
[ $status -eq 124 ] && fail "no answer within $seconds s"
[ $status -eq 0 ] || fail "the prover exited $status, see $run/proof.log"
# one property: the model's outputs are the assertion alone
grep -E -q 'i/o = *[0-9]+/ *1 ' "$run/proof.log" || fail "the model has other than one property, see $run/proof.log"
if grep -q '^Property proved\.' "$run/proof.log"; then
  echo "solver half ($variant): proved, $(grep '^Property proved' "$run/proof.log")"
  exit 0
elif grep -q 'was asserted in frame' "$run/proof.log"; then
  echo "solver half ($variant): counterexample, $(grep 'was asserted in frame' "$run/proof.log")"
  exit 1
fi
fail "no verdict in $run/proof.log"
