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

# Run a group of steps beside the main sequence, with counts of its own
background_groups=()
background() {
  local name=$1
  shift
  rm -f "build/tests/$name.counts"
  (
    passed=0
    failed=0
    failures=()
    "$@"
    echo "$passed $failed ${failures[*]}" >"build/tests/$name.counts"
  ) >"build/tests/$name.out" 2>&1 &
  background_groups+=("$!:$name")
}

# Wait for every background group and add its counts
# A group that leaves no counts behind counts as one failed step.
collect() {
  local entry name group_passed group_failed group_failures
  for entry in "${background_groups[@]}"; do
    name=${entry#*:}
    wait "${entry%%:*}"
    cat "build/tests/$name.out"
    if [ ! -s "build/tests/$name.counts" ]; then
      failed=$((failed + 1))
      failures+=("$name")
      echo "--- $name stopped without its counts"
      continue
    fi
    read -r group_passed group_failed group_failures <"build/tests/$name.counts"
    passed=$((passed + group_passed))
    failed=$((failed + group_failed))
    failures+=($group_failures)
  done
}

source scripts/test_steps.sh

echo
for name in "${failures[@]}"; do
  echo "failed step: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
