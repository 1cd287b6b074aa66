#!/bin/bash
# Murphi model checks
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${MURPHI_WORK:-$root/build/murphi}
threads=${MURPHI_THREADS:-2}
limit=${MURPHI_LIMIT:-300}
models=${*:-decision update_pipeline}

mkdir -p "$work" || exit 1
if ! command -v rumur >/dev/null; then
    echo "FAIL rumur not found (apt package rumur)"
    exit 1
fi

failed=0
for model in $models; do
    source=$root/model/murphi/$model.m
    log=$work/$model.log
    echo "== $model"

    # Generate and compile the checker
    echo "generating $work/$model.c"
    if ! rumur --threads "$threads" --deadlock-detection stuck --output "$work/$model.c" "$source" >"$work/$model.rumur.log" 2>&1; then
        cat "$work/$model.rumur.log"
        echo "FAIL $model: rumur"
        failed=1
        continue
    fi
    echo "compiling"
    if ! cc -std=gnu11 -O2 -mcx16 -o "$work/$model" "$work/$model.c" -lpthread; then
        echo "FAIL $model: compile"
        failed=1
        continue
    fi

    # Run with a time limit and show progress every 30 s
    echo "checking, limit ${limit} s, $threads threads"
    start=$(date +%s)
    timeout "$limit" "$work/$model" >"$log" 2>&1 &
    checker=$!
    while kill -0 "$checker" 2>/dev/null; do
        sleep 5
        elapsed=$(( $(date +%s) - start ))
        if (( elapsed % 30 < 5 )); then
            last=$(grep -o '[0-9]* states explored in [0-9]*s' "$log" | tail -1)
            echo "  ${elapsed} s: ${last:-starting}"
        fi
    done
    wait "$checker"
    status=$?
    elapsed=$(( $(date +%s) - start ))

    # Judge the result from the checker's own summary
    summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//; s/\.$//')
    if (( status == 124 )); then
        echo "FAIL $model: no result within ${limit} s"
        failed=1
    elif (( status != 0 )) || ! grep -q 'No error found' "$log"; then
        # Show the error and the rules of its trace, the states are in the log
        sed -n '/error trace for the error/,/^End of the error trace/p' "$log" | grep -E 'failed|deadlock|undefined|not hit|^Rule|^Startstate' | head -100
        grep 'not hit' "$log"
        echo "FAIL $model: ${summary:-no summary} (log $log)"
        failed=1
    else
        grep 'cover "' "$log" | sed 's/^[[:space:]]*/  /'
        echo "PASS $model: $summary, ${elapsed} s wall"
    fi
done

exit $failed
