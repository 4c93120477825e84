#!/usr/bin/env bash
# Verdicts of the regression runs
#
# Usage: judge_regression.sh NAME LIST SEEDS LOGS CASES...
# LOGS is the log folder, with {seed} where each seed has its own, and
# REGRESSION_SEEDS the seeds that any target runs.
# The rows of LIST with key "regression" name the listed misses, one run
# each: "regression  CASE seed N: cause; first error: ERROR cycle ...".
set -uo pipefail

name=$1
list=$2
seeds=$3
logs=$4
shift 4
cases=" $* "
timeout_s=${REGRESSION_TIMEOUT:-900}
all_seeds=${REGRESSION_SEEDS:-$seeds}

failed=0
missed=0
runs=0

# Read the listed misses; a row that does not parse fails the judgement
[ -f "$list" ] || { echo "$name: FAIL, the list of misses $list is missing"; exit 1; }
declare -A expected
rows=$(grep -c '^regression ' "$list")
parsed=0
while IFS=$'\t' read -r case seed error; do
    parsed=$((parsed + 1))
    if [[ "$cases" != *" $case "* ]]; then
        echo "$name FAIL $case: listed in $list, but it is no regression case"
        failed=$((failed + 1))
    elif [[ " $all_seeds " != *" $seed "* ]]; then
        echo "$name FAIL $case seed $seed: listed in $list for a seed that no target runs"
        failed=$((failed + 1))
    elif [ -n "${expected[$case@$seed]+set}" ]; then
        echo "$name FAIL $case seed $seed: listed twice in $list"
        failed=$((failed + 1))
    else
        expected[$case@$seed]=$error
    fi
done < <(sed -nE 's/^regression +([a-z0-9_]+) seed ([0-9]+): .*; first error: (ERROR .*)$/\1\t\2\t\3/p' "$list")
if [ "$parsed" != "$rows" ]; then
    echo "$name FAIL $list: $rows rows of key regression, of which $parsed name a case, a seed and a first error"
    failed=$((failed + 1))
fi

# Judge each run: a listed run must end as its row says, any other must pass
for seed in $seeds; do
    folder=${logs//\{seed\}/$seed}
    label=$name
    [[ "$logs" == *"{seed}"* ]] && label="$name: seed $seed"
    for case in $cases; do
        runs=$((runs + 1))
        log=$folder/$case.log
        status=$(cat "$folder/$case.status" 2>/dev/null)
        last=$(grep '^BENCH ' "$log" 2>/dev/null | tail -n 1)
        first=$(grep -m 1 '^ERROR' "$log" 2>/dev/null)
        if [ -z "$status" ]; then
            reason="no exit status"
        elif [ "$status" = 124 ]; then
            reason="timed out after $timeout_s s"
        elif [ "$status" != 0 ]; then
            reason="exit $status (${last:-no BENCH line})"
        elif [ -z "$last" ]; then
            reason="no BENCH line"
        elif [ "$last" = "BENCH PASS" ] && [ -z "$first" ] && ! grep -q '^BENCH FAIL' "$log"; then
            reason=""
        else
            reason="$last"
        fi
        if [ -z "${expected[$case@$seed]+set}" ]; then
            if [ -z "$reason" ]; then
                echo "$label PASS $case"
            else
                echo "$label FAIL $case: $reason"
                failed=$((failed + 1))
                grep -h -m 12 '^ERROR' "$log" 2>/dev/null | sed "s/^/$label $case /"
            fi
        elif [ -z "$reason" ]; then
            echo "$label FAIL $case: passes, but it is listed as a miss"
            failed=$((failed + 1))
        elif ! [[ "$last" =~ ^BENCH\ FAIL\ [0-9]+\ errors$ ]] || [ "$status" != 0 ]; then
            echo "$label FAIL $case: listed as a miss, but it ended as $reason"
            failed=$((failed + 1))
        elif [ "$first" != "${expected[$case@$seed]}" ]; then
            echo "$label FAIL $case: listed as a miss, but its first error is \"$first\", not \"${expected[$case@$seed]}\""
            failed=$((failed + 1))
        else
            echo "$label MISS $case: $first, listed"
            missed=$((missed + 1))
        fi
        grep -h '^FIGURE' "$log" 2>/dev/null | sed "s/^/$label $case /"
    done
done

# Final line: FAIL on any run that is not as listed, OPEN when only listed
# misses failed, else PASS
if [ $failed -gt 0 ]; then
    echo "$name: FAIL, $failed runs or rows not as listed, $missed listed misses"
    exit 1
fi
if [ $missed -gt 0 ]; then
    echo "$name: OPEN, $missed listed misses of $runs runs"
    exit 1
fi
echo "$name: PASS, $runs runs"
