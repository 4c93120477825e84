#!/usr/bin/env bash
# Project checks, as CI runs them
set -uo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export THREADS=${THREADS:-8}
mkdir -p build/ci

passed=0
failed=0
failures=""

# Run one named step and count its result
step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "ci: start $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: pass $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: FAIL $name ($((SECONDS - started)) s), last lines of build/ci/$name.log:"
        tail -n 30 "build/ci/$name.log"
    fi
}

# Fail a sign-off run whose verdict is FAIL or ERROR, and show its summary
signoff_step() {
    local log=$1
    shift
    signoff run "$@" > "$log" 2>&1
    local status=$?
    grep -E '^(PASS|FAIL|OPEN|N/A|SKIP)|^SIGNOFF' "$log"
    [ $status -eq 0 ] && ! grep -q '^SIGNOFF \(FAIL\|ERROR\)' "$log"
}

step reference_model python3 -m unittest discover -s model -p 'test_*.py' -v
step xcheck make xcheck xcheck-bad
step bench signoff_step build/ci/bench_signoff.log signoff/vcat_deskew.toml -j 8 \
    --only lock,design,bench,mutants --out build/signoff/ci
step place make place
step floorplan make check-floorplan check-floorplan-bad
# Run a check whose miss may stand as a listed open item of signoff/pending
listed_step() {
    local key=$1
    shift
    local started=$SECONDS
    echo "ci: start $key"
    if "$@" > "build/ci/$key.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: pass $key ($((SECONDS - started)) s)"
        if grep -q "^$key " signoff/pending; then
            failed=$((failed + 1))
            failures="$failures $key"
            echo "ci: FAIL $key passes, so its row in signoff/pending must go"
        fi
    elif grep -q "^$key " signoff/pending; then
        passed=$((passed + 1))
        echo "ci: OPEN $key ($((SECONDS - started)) s), listed in signoff/pending:"
        grep "^$key " signoff/pending
        tail -n 5 "build/ci/$key.log"
    else
        failed=$((failed + 1))
        failures="$failures $key"
        echo "ci: FAIL $key ($((SECONDS - started)) s), last lines of build/ci/$key.log:"
        tail -n 30 "build/ci/$key.log"
    fi
}

listed_step equivalence make eqcheck
step equivalence_fault make eqcheck-bad
step scan_shift make scan-shift scan-shift-bad
step early signoff_step build/ci/early_signoff.log signoff/vcat_deskew.toml -j 8 \
    --early build/vcat_deskew/6_place.def --out build/signoff/early

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
