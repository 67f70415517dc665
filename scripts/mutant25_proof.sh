#!/bin/bash
# Proves a mutated register block equal to the original in the miter of scripts/mutant25_miter.sv.
# The last line is PASS only for a proof; a difference, a time-out or any other end is FAIL.
# Start "zero" sets every register without an init value to zero, "shared" lets each start free and
# equal to its twin in the other copy, "reset_first" does the same with the reset copies starting
# high, and "separate" lets the two copies start apart.
# usage: mutant25_proof.sh RTL_DIR MUTANT_DIR RUN_DIR [zero|shared|reset_first|separate]
set -uo pipefail

rtl_dir=$1
mutant_dir=$2
run_dir=$3
start=${4:-zero}
case_dir=tests/cases/mutant25

case $start in
  zero) job=proof.sby; task="" ;;
  shared|reset_first|separate) job=any_start.sby; task=$start ;;
  *) echo "unknown start: $start" >&2; exit 2 ;;
esac

fail() {
  echo "$1"
  echo FAIL
  exit 1
}

# sources of the run
rm -rf "$run_dir"
mkdir -p "$run_dir"
for name in mre_pkg mre_sync mre_clock_gate mre_ram_256x64 mre_tree_table mre_registers; do
  cp "$rtl_dir/$name.sv" "$run_dir/" || fail "missing source: $rtl_dir/$name.sv"
done
cp models/icg_asap7.v models/fakeram_256x64.v scripts/mutant25_miter.sv "$case_dir/$job" "$case_dir/shared_start.py" \
  "$run_dir/" || fail "missing model, miter or job"

# the mutated block is renamed, so that both can be read together
sed 's/^module mre_registers$/module mre_registers_mutant/' "$mutant_dir/mre_registers.sv" > "$run_dir/mre_registers_mutant.sv"
grep -q '^module mre_registers_mutant$' "$run_dir/mre_registers_mutant.sv" || fail "mutant module not renamed"
if diff -q <(sed 's/^module mre_registers$/module mre_registers_mutant/' "$rtl_dir/mre_registers.sv") \
  "$run_dir/mre_registers_mutant.sv" > /dev/null; then
  fail "the mutated block is the original"
fi

# proof
began=$(date +%s)
(cd "$run_dir" && sby -f "$job" $task > sby.log 2>&1)
status=$?
echo "time $(( $(date +%s) - began )) s, sby exit $status"
grep -E 'Property proved|was asserted in frame|failed assertion|summary: .* returned|DONE' "$run_dir/sby.log" \
  | sed -e 's/^SBY [0-9:]* \[[^]]*\] /sby: /' -e 's/engine_0: //'

if [ $status -eq 0 ] && grep -q 'DONE (PASS' "$run_dir/sby.log"; then
  echo "proved: the mutated register block never parts from the original"
  echo PASS
elif grep -q 'DONE (FAIL' "$run_dir/sby.log"; then
  # the engine that answered first wrote the trace
  trace=$(grep -oE "counterexample trace: \S+" "$run_dir/sby.log" | head -1 | sed "s/^counterexample trace: //")
  [ -n "$trace" ] || fail "a difference without a trace"
  trace=$run_dir/$trace
  echo "difference found: counterexample in $trace"

  # where the copies part, and the states that lead there
  step=$(grep -oE 'failed assertion .* step [0-9]+' "$run_dir/sby.log" | grep -oE '[0-9]+$' | head -1)
  ${PYTHON:-python3} "$case_dir/trace_difference.py" "$trace" ${step:+--step "$step"} \
    --pair original_registers mutant_registers --pair original_gate mutant_gate \
    --show reset_registers reset_storage original_registers.state tree_table.access_state \
    original_registers.table_auto_increment original_registers.request_sync
  echo FAIL
  exit 1
else
  fail "no answer: neither a proof nor a difference"
fi
