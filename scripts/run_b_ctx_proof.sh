#!/bin/bash
# Run-B context proof of the lane front
set -u
cd "$(dirname "$0")/.."
work=${FORMAL_WORK:-build/formal_ctx8}
time_limit=${FORMAL_TIME_LIMIT:-300}
sby_file=tests/formal/run_b_ctx.sby
mkdir -p "$work"

# Check the tools
for tool in sby yosys yosys-smtbmc yices-smt2 timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool is not on PATH"
    exit 1
  fi
done

# Write the bad input
# The sby file reads the copy through FORMAL_BUILD.
export FORMAL_BUILD=$work
if ! tests/cases/run_b_ctx_lasty_250.sh "$work/rdo_ctx_derive_lasty_250.sv"; then
  echo "FAIL: could not write the LASTY = 250 copy of rdo_ctx_derive"
  exit 1
fi

# Run one task of the sby file and print its summary
# sby stops a task at its own 120 s limit (TIMEOUT); the outer limit covers a hung tool.
run_task() {
  local task=$1
  local log=$work/$task.log
  echo "run_b_ctx_proof: running task $task in $work/$task"
  timeout --kill-after=10 "$time_limit" sby -f -j 2 -d "$work/$task" "$sby_file" "$task" >"$log" 2>&1
  status=$?
  grep -E "summary: |DONE \(" "$log"
  if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    echo "FAIL: task $task did not finish in $time_limit s, see $log"
  fi
}

failed=0

# Prove the bounds on the design's derive stage
run_task proof
if [ "$status" -ne 0 ] || ! grep -q "summary: successful proof by k-induction\.$" "$work/proof.log" \
    || ! grep -q "DONE (PASS, rc=0)$" "$work/proof.log"; then
  echo "FAIL: the proof did not pass (sby exit $status), see $work/proof.log"
  failed=1
else
  echo "run_b_ctx_proof: held_b_ctx stays within 279 to 314 and bit 8 stays 1"
fi

# Reject the copy with LASTY = 250
# held_bit8 must be among the failed assertions of the base case, not just some other bound.
run_task lasty_250
if [ "$status" -ne 2 ] || ! grep -q "DONE (FAIL, rc=2)$" "$work/lasty_250.log" \
    || ! grep -q "returned FAIL for basecase$" "$work/lasty_250.log" \
    || ! grep -Eq "summary: +failed assertion run_b_ctx_formal\.held_bit8 at .* step [0-9]+$" "$work/lasty_250.log"; then
  echo "FAIL: the LASTY = 250 copy was not rejected on held_bit8 (sby exit $status), see $work/lasty_250.log"
  failed=1
else
  echo "run_b_ctx_proof: the LASTY = 250 copy fails held_bit8 as expected"
fi

if [ "$failed" -ne 0 ]; then
  echo "run_b_ctx_proof: FAILED"
  exit 1
fi
echo "run_b_ctx_proof: passed"
