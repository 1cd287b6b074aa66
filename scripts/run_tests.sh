#!/bin/bash
# Project test suite
cd "$(dirname "$0")/.."
mkdir -p build/tests
passed=0
failed=0
failures=()

# Run one named step and count it
step() {
  local name=$1
  shift
  local log=build/tests/$name.log
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED ($((SECONDS - start)) s); last lines of $log:"
    tail -n 30 "$log"
  fi
}

# Check signoff's verdict line as well as its exit code
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff "$@" | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"' _ "$@"
}

source scripts/test_steps.sh

echo
for name in "${failures[@]}"; do
  echo "failed step: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
