# Step counting for the check scripts

mkdir -p "$STEP_LOGS"

passed=0
open=0
failed=0
failures=""
not_run=""
declare -A step_pid started_at

# Run one named step and count its result; a sign-off run that ends OPEN
# counts as open
step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "$STEP_PREFIX: start $name"
    "$@" > "$STEP_LOGS/$name.log" 2>&1
    local status=$?
    if [ $status -eq 0 ]; then
        passed=$((passed + 1))
        echo "$STEP_PREFIX: pass $name ($((SECONDS - started)) s)"
    elif [ $status -eq 3 ]; then
        open=$((open + 1))
        echo "$STEP_PREFIX: OPEN $name ($((SECONDS - started)) s), only rows of signoff/pending failed:"
        grep '^SIGNOFF' "$STEP_LOGS/$name.log"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "$STEP_PREFIX: FAIL $name ($((SECONDS - started)) s), last lines of $STEP_LOGS/$name.log:"
        tail -n 30 "$STEP_LOGS/$name.log"
    fi
}

# Fail a sign-off run whose verdict is FAIL or ERROR, and show its summary.
# A run that ends OPEN, or PARTIAL with an open item, returns 3, which
# step and wait_step count as open, since only the rows of signoff/pending
# failed.
signoff_step() {
    local log=$1
    shift
    signoff run "$@" > "$log" 2>&1
    local status=$?
    grep -E '^(PASS|FAIL|OPEN|N/A|SKIP)|^SIGNOFF' "$log"
    [ $status -eq 0 ] && ! grep -q '^SIGNOFF \(FAIL\|ERROR\)' "$log" || return 1
    ! grep -q '^SIGNOFF OPEN\|^SIGNOFF .*; open: ' "$log" || return 3
}

# Run a check whose miss may stand as a listed open item of signoff/pending
listed_step() {
    local key=$1
    shift
    local started=$SECONDS
    echo "$STEP_PREFIX: start $key"
    if "$@" > "$STEP_LOGS/$key.log" 2>&1; then
        passed=$((passed + 1))
        echo "$STEP_PREFIX: pass $key ($((SECONDS - started)) s)"
        if grep -q "^$key " signoff/pending; then
            failed=$((failed + 1))
            failures="$failures $key"
            echo "$STEP_PREFIX: FAIL $key passes, so its row in signoff/pending must go"
        fi
    elif grep -q "^$key " signoff/pending; then
        open=$((open + 1))
        echo "$STEP_PREFIX: OPEN $key ($((SECONDS - started)) s), listed in signoff/pending:"
        grep "^$key " signoff/pending
        tail -n 5 "$STEP_LOGS/$key.log"
    else
        failed=$((failed + 1))
        failures="$failures $key"
        echo "$STEP_PREFIX: FAIL $key ($((SECONDS - started)) s), last lines of $STEP_LOGS/$key.log:"
        tail -n 30 "$STEP_LOGS/$key.log"
    fi
}

# Run the long regression, which may miss only on the runs that the rows
# of key regression in signoff/pending name, each with its first error:
# the target then ends with an OPEN line, and the step stays open
miss_step() {
    local key=$1
    shift
    local started=$SECONDS
    echo "$STEP_PREFIX: start $key"
    if "$@" > "$STEP_LOGS/$key.log" 2>&1; then
        passed=$((passed + 1))
        echo "$STEP_PREFIX: pass $key ($((SECONDS - started)) s)"
    elif grep -q '^regression\(-seeds\)\?: OPEN,' "$STEP_LOGS/$key.log"; then
        open=$((open + 1))
        echo "$STEP_PREFIX: OPEN $key ($((SECONDS - started)) s), only its listed misses failed:"
        grep ' MISS \|: OPEN,' "$STEP_LOGS/$key.log"
    else
        failed=$((failed + 1))
        failures="$failures $key"
        echo "$STEP_PREFIX: FAIL $key ($((SECONDS - started)) s), last lines of $STEP_LOGS/$key.log:"
        tail -n 30 "$STEP_LOGS/$key.log"
    fi
}

# Name a step that is not run, with its reason
skip_step() {
    local name=$1
    shift
    not_run="$not_run $name"
    echo "$STEP_PREFIX: not run $name: $*"
}

# Print the failed steps and the totals, and fail if any step failed
finish() {
    [ -z "$not_run" ] || echo "$STEP_PREFIX: steps not run:$not_run"
    echo "$STEP_PREFIX: failed steps:${failures:- none}"
    echo "$passed passed, $open open, $failed failed"
    [ "$failed" -eq 0 ]
}

# Start a named step in the background; wait_step counts it
start_step() {
    local name=$1
    shift
    echo "$STEP_PREFIX: start $name in the background"
    started_at[$name]=$SECONDS
    "$@" > "$STEP_LOGS/$name.log" 2>&1 &
    step_pid[$name]=$!
}

# Wait for a step that start_step began, and count its result
wait_step() {
    local name=$1
    wait "${step_pid[$name]}"
    local status=$?
    if [ $status -eq 0 ]; then
        passed=$((passed + 1))
        echo "$STEP_PREFIX: pass $name ($((SECONDS - started_at[$name])) s)"
    elif [ $status -eq 3 ]; then
        open=$((open + 1))
        echo "$STEP_PREFIX: OPEN $name ($((SECONDS - started_at[$name])) s), only rows of signoff/pending failed:"
        grep '^SIGNOFF' "$STEP_LOGS/$name.log"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "$STEP_PREFIX: FAIL $name ($((SECONDS - started_at[$name])) s), last lines of $STEP_LOGS/$name.log:"
        tail -n 30 "$STEP_LOGS/$name.log"
    fi
}
