#!/usr/bin/env bash
# Proves one of the project's properties on the RTL, or on a planted fault.
#
#   prove.sh PROPERTY RUN_DIR design   the RTL as it is
#   prove.sh PROPERTY RUN_DIR fault    the property's planted fault
#
# PROPERTY       module, check                 planted fault
# half           lane_cholesky,                half set on the way into PHASE_DIAG
#                solver_half_check.sv
# first          lane_cholesky,                first_pending no longer cleared while
#                solver_first_check.sv         the loader refills the element buffer
# known, known2  lane_mac at one and two MACs, the residual register's gate enabled
#                mac_known_check.sv            by cov_pipe[0] in place of cov_pipe[2]
# load, load2    stirc_lane at one and two     the prefilter's first load counted
#                MACs, its control and MAC     from LAST_PRODUCT in place of
#                unit only,                    FIRST_PRODUCT
#                mac_load_check.sv
#
# load and load2 take the lane as it is, with the lane's control, its reset
# synchronizer and the MAC unit; the other units (estimate, solver, Viterbi
# unit, BIST and memories) are cut out: each is read as its own port list with
# no body (made here from its source), so that its outputs are free.
#
# Every property uses the shared modules of formal_common.sv. The solver's
# and the lane's clock gates are free (clock_gate_free.sv), so that a gated
# register may load at any step. The MAC unit's are the latch-based gate
# (clock_gate_latch.sv), since its property is about the order of two gates'
# edges.
#
# Exit 0: the property is proved. Exit 1: the prover found a counterexample.
# Exit 2: anything else (a missing file, an edit that did not apply, a failed
# model build, a time-out or an answer that is not read here).
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
property=${1:-}
run=${2:-}
variant=${3:-}
seconds=${PROOF_SECONDS:-1200}

fail() { echo "$property ($variant): $*" >&2; exit 2; }

case "$property" in
  half|first)
    top=lane_cholesky
    parameters=
    sources="lane/lane_cholesky.sv lane/lane_cholesky_divider.sv"
    cut=
    gate=clock_gate_free.sv
    check=solver_${property}_check.sv
    asserts=2
    ;;&
  half)
    fault_from='phase_next = PHASE_DIAG;'
    fault_to="phase_next = PHASE_DIAG; half_next = 1'b1;"
    ;;
  first)
    fault_from='&& load_state != LOAD_ELEMENTS && load_state != LOAD_CHANNEL;'
    fault_to="&& 1'b1;"
    ;;
  known|known2)
    top=lane_mac
    parameters="-G MAC_COUNT=1"
    [ "$property" = known2 ] && parameters="-G MAC_COUNT=2"
    sources="lane/lane_mac.sv lane/lane_mac_unit.sv"
    cut=
    gate=clock_gate_latch.sv
    check=mac_known_check.sv
    asserts=1
    fault_from='.enable      (cov_pipe[2]),'
    fault_to='.enable      (cov_pipe[0]),'
    ;;
  load|load2)
    top=stirc_lane
    parameters="-G MAC_COUNT=1"
    [ "$property" = load2 ] && parameters="-G MAC_COUNT=2"
    sources="lane/lane_mac.sv lane/lane_mac_unit.sv lane/lane_control.sv lane/stirc_lane.sv common/rst_sync.sv"
    cut="lane/lane_estimate.sv lane/lane_cholesky.sv lane/lane_viterbi.sv lane/lane_bist.sv lane/lane_sram.sv"
    gate=clock_gate_free.sv
    check=mac_load_check.sv
    asserts=2
    fault_from="load_product <= 11'(FIRST_PRODUCT);"
    fault_to="load_product <= 11'(LAST_PRODUCT);"
    ;;
  *) fail "unknown property" ;;
esac
[ -n "$run" ] || fail "no run folder"

rm -rf "$run" && mkdir -p "$run" || fail "cannot make $run"
for file in $sources $cut; do
  [ -r "$root/rtl/$file" ] || fail "cannot read rtl/$file"
done
for file in "$here/$check" "$here/$gate" "$here/formal_common.sv" "$here/model.ys"; do
  [ -r "$file" ] || fail "cannot read $file"
  cp "$file" "$run/" || fail "cannot copy $file"
done
cp "$here/$check" "$run/check.sv" || fail "cannot copy $check"

# The reader does not take concurrent assertions: each is dropped, from its
# first line to the line that ends it, and each is two lines long.
read_files=
for file in $sources; do
  name=$(basename "$file")
  read_files="$read_files $name"
  awk '/assert property/ {skip = 1} skip && /;[[:space:]]*$/ {skip = 0; next} !skip' \
    "$root/rtl/$file" > "$run/$name"
  found=$(grep -c 'assert property' "$root/rtl/$file")
  left=$(grep -c 'assert property' "$run/$name")
  removed=$(( $(wc -l < "$root/rtl/$file") - $(wc -l < "$run/$name") ))
  [ "$left" -eq 0 ] && [ "$removed" -eq $(( 2 * found )) ] ||
    fail "$file: expected to drop $found concurrent assertions of 2 lines each, left $left, dropped $removed lines"
  asserts=$(( asserts - found ))
done
[ "$asserts" -eq 0 ] || fail "the sources hold another number of concurrent assertions than expected"

# a cut unit: its module line and port list, up to the line that closes the
# list, and no body
for file in $cut; do
  awk '/^module / {on = 1} on {print} on && /^\);/ {print "endmodule"; done = 1; exit}
       END {if (!done) exit 1}' "$root/rtl/$file" > "$run/cut_$(basename "$file")" ||
    fail "$file: no port list that ends in a line of its own"
  read_files="$read_files cut_$(basename "$file")"
done

source_file=$(basename "${sources%% *}")
if [ "$variant" = fault ]; then
  count=$(grep -c -F -- "$fault_from" "$run/$source_file")
  [ "$count" -eq 1 ] || fail "the fault's line occurs $count times"
  cp "$run/$source_file" "$run/$source_file.orig"
  awk -v from="$fault_from" -v to="$fault_to" \
    '{ at = index($0, from); if (at) $0 = substr($0, 1, at - 1) to substr($0, at + length(from)); print }' \
    "$run/$source_file.orig" > "$run/$source_file"
  changed=$(diff "$run/$source_file.orig" "$run/$source_file" | grep -c '^>')
  [ "$changed" -eq 1 ] || fail "the fault was not planted ($changed lines changed)"
elif [ "$variant" != design ]; then
  fail "unknown variant"
fi

# An undriven net (a free gate's clock, a cut unit's output) is made free
# right after reading: prep would take it as a constant of no value and fold
# it into the logic that reads it, and the model would lose behaviours.
{ echo "read_slang --top $top $parameters $gate$read_files formal_common.sv check.sv"
  echo "setundef -undriven -anyseq"
  echo "prep -top $top"
  cat "$run/model.ys"; } > "$run/script.ys" || fail "cannot write the model script"
(cd "$run" && yosys -q -l model.log -s script.ys > /dev/null 2>&1) || fail "model build failed, see $run/model.log"
[ -s "$run/model.aig" ] || fail "no model written"

(cd "$run" && timeout "$seconds" yosys-abc -c 'read_aiger model.aig; fold; strash; print_stats; pdr' > proof.log 2>&1)
status=$?
[ $status -eq 124 ] && fail "no answer within $seconds s"
[ $status -eq 0 ] || fail "the prover exited $status, see $run/proof.log"
# one property: the model's outputs are the assertion alone
grep -E -q 'i/o = *[0-9]+/ *1 ' "$run/proof.log" || fail "the model has other than one property, see $run/proof.log"
if grep -q '^Property proved\.' "$run/proof.log"; then
  echo "$property ($variant): proved, $(grep '^Property proved' "$run/proof.log")"
  exit 0
elif grep -q 'was asserted in frame' "$run/proof.log"; then
  echo "$property ($variant): counterexample, $(grep 'was asserted in frame' "$run/proof.log")"
  exit 1
fi
fail "no verdict in $run/proof.log"
