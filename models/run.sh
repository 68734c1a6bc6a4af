#!/usr/bin/env bash
# Protocol model checks
#
# Usage: models/run.sh [--expect-fail] [MODEL.m ...]
# With no model named, the message model and the slice pipeline model run.
# With --expect-fail, every model named must report an error or a deadlock.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${MODEL_BUILD:-$root/build/models}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}

expect_fail=0
if [ "${1:-}" = "--expect-fail" ]; then
    expect_fail=1
    shift
fi
if [ $# -eq 0 ]; then
    set -- "$root/models/messages.m" "$root/models/slice_pipeline.m"
fi

for tool in rumur cc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL: $tool not found (apt-get install rumur gcc coreutils)"
        exit 2
    fi
done
mkdir -p "$work"

failures=0
for model in "$@"; do
    name=$(basename "$model" .m)
    echo "== $name: $model"

    # generate and compile the verifier
    if [ ! -f "$model" ]; then
        echo "FAIL: $name: no such model"
        failures=$((failures + 1))
        continue
    fi
    if ! rumur --quiet --deadlock-detection stuck --threads "$threads" \
            --output "$work/$name.c" "$model"; then
        echo "FAIL: $name: rumur rejected the model"
        failures=$((failures + 1))
        continue
    fi
    if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread; then
        echo "FAIL: $name: verifier did not compile"
        failures=$((failures + 1))
        continue
    fi

    # run the verifier
    echo "   checking with $threads threads, limit ${limit}s, log $work/$name.log"
    start=$(date +%s)
    timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    grep -E "states, .* rules fired" "$work/$name.log" | sed 's/^[[:space:]]*/   /'
    echo "   wall time ${seconds}s, exit $status"

    # judge the result
    if [ $status -eq 124 ]; then
        echo "FAIL: $name: time limit of ${limit}s reached"
        failures=$((failures + 1))
        continue
    fi
    if [ $status -eq 0 ] && grep -q "No error found" "$work/$name.log"; then
        found=0
    elif grep -qE "[0-9]+ error\(s\) found" "$work/$name.log"; then
        found=1
        grep -E "^[[:space:]]*(.*violated|.*failed|deadlock|Error|error:)" "$work/$name.log" \
            | head -5 | sed 's/^[[:space:]]*/   /'
    else
        echo "FAIL: $name: verifier ended without a verdict"
        failures=$((failures + 1))
        continue
    fi

    if [ $expect_fail -eq 1 ] && [ $found -eq 1 ]; then
        echo "PASS: $name: error found as expected"
    elif [ $expect_fail -eq 1 ]; then
        echo "FAIL: $name: faulty variant passed"
        failures=$((failures + 1))
    elif [ $found -eq 1 ]; then
        echo "FAIL: $name: error found, trace in $work/$name.log"
        failures=$((failures + 1))
    else
        echo "PASS: $name"
    fi
done

if [ $failures -ne 0 ]; then
    echo "models: $failures failed"
    exit 1
fi
echo "models: all passed"
