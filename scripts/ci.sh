#!/usr/bin/env bash
# Landing checks, each in turn; the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
threads=${THREADS:-8}
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

# function checks on the RTL of both revisions
step function signoff run signoff/tcs.toml --only lock,design,bench,mutants,coverage -j 4 --out "$build/signoff/ci_function"
step b0_function bash -c "make BUILD='$build' b0_sources && signoff run signoff/tcs_b0.toml --only lock,design,bench -j 4 --out '$build/signoff/ci_b0_function'"
step function_900 bash -c "make BUILD='$build' '$build/design_900.json' && signoff run signoff/tcs_900.toml --only lock,design,bench -j 4 --out '$build/signoff/ci_function_900'"
step fourstate tests/xcheck/run.sh
step fourstate_test make BUILD="$build" xcheck_test
step fourstate_idle_test make BUILD="$build" xcheck_idle_test
step fourstate_queue_test make BUILD="$build" xcheck_queue_test
step fourstate_ring_test make BUILD="$build" xcheck_ring_test
step fourstate_waiting_test make BUILD="$build" xcheck_waiting_test
step ring_reach make BUILD="$build" xcheck_ring_reach
step ring_reach_test make BUILD="$build" xcheck_ring_reach_test
step f10_test make BUILD="$build" f10_test
step last_word make BUILD="$build" last_word
step last_word_test make BUILD="$build" last_word_test

# flow through placement, with its own checks on constraints, macros and
# supplies, and a scan shift through every chain of the placed netlist
step place make BUILD="$build" THREADS="$threads" place
step placed_check make BUILD="$build" THREADS="$threads" check_placed
step equivalence make BUILD="$build" THREADS="$threads" equiv_placed
step scan make BUILD="$build" THREADS="$threads" scan_placed
step early signoff run signoff/tcs.toml --early "$build/flow/3_place.def" -j 4 --out "$build/signoff/ci_early"
step early_900 signoff run signoff/tcs_900.toml --early "$build/flow/3_place.def" -j 4 --out "$build/signoff/ci_early_900"

[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
