#!/usr/bin/env bash
# Sign-off of the three revisions from a clean checkout
set -uo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export THREADS=${THREADS:-8}
export STEP_LOGS=build/signoff_steps STEP_PREFIX=signoff
SIGNOFF_JOBS=${SIGNOFF_JOBS:-6}
source scripts/steps.sh

# Build the base to GDS
step layout make final

# Feed points of the static IR drop must match the routed straps
step power_sources bash -c 'python3 scripts/power_sources.py build/vcat_deskew/final.def build/vcat_deskew/power_sources.toml &&
    diff signoff/vcat_deskew.power.toml build/vcat_deskew/power_sources.toml'

# Sign-off's parasitics of the base, which the first ECO round reads
base_parasitics=build/signoff/vcat_deskew_parasitics
step parasitics signoff_step $STEP_LOGS/parasitics_run.log signoff/vcat_deskew.toml -j $SIGNOFF_JOBS \
    --only parasitics --out $base_parasitics

# Whole sign-off runs in the background while the rest is built and
# checked. With SIGNOFF_RECORD=1 each writes its figures to
# runs/signoff.csv, which must then be committed. At most two sign-off
# runs go at once, because three of them together ran the machine's
# 48 GB out of memory and lost two runs.
record=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)
release=${SIGNOFF_RELEASE:-0}
start_step signoff signoff_step $STEP_LOGS/signoff_run.log signoff/vcat_deskew.toml -j $SIGNOFF_JOBS "${record[@]}"

# Round 0 of both ECO revisions: the routed base timed by sign-off at
# 11.183 ns and at 10.716 ns
step eco_round_0 make eco-round-0
step eco93_round_0 make eco-round-0 ECO_NAME=eco93

# ECO rounds on the routed base, which make the one ECO stepping, with
# their bounds and their equivalence, then the stepping's reports at both
# revisions' clocks
eco_inputs=ECO_PARASITICS=$base_parasitics/parasitics
step eco make eco eco-bounds eco-bounds-bad $eco_inputs
listed_step eco_equivalence make eco-equivalence $eco_inputs
step eco_reports make eco-final-reports $eco_inputs
step eco93_reports make eco-final-reports ECO_NAME=eco93 $eco_inputs

# Hand-off views of the base and of the stepping
step views make views views-bad $eco_inputs

start_step signoff_eco93 signoff_step $STEP_LOGS/signoff_eco93_run.log signoff/vcat_deskew_eco93.toml -j $SIGNOFF_JOBS "${record[@]}"

# Checks that the sign-off command does not make
step xcheck make xcheck xcheck-bad
step floorplan make check-floorplan check-floorplan-bad check-floorplan-final check-floorplan-final-bad
step clock make clock-report-bad
step scan_shift make scan-shift scan-shift-bad
listed_step equivalence make equivalence
step equivalence_fault make equivalence-bad
step timing_fault make signoff-timing-bad TIMING_SIGNOFF=$base_parasitics

# Long testbench cases, outside CI, from the default seed and then from
# every seed of the list
miss_step regression make -j 4 regression
step regression_fault make regression-bad
step regression_check_fault make regression-check-bad
step bench_check_fault make bench-check-bad
miss_step regression_seeds make -j 4 regression-seeds

# Then two runs at a time: each run that ends makes room for the next.
# With SIGNOFF_RELEASE=1 the release bars follow on every revision that
# signoff/pending lists nothing for, because the bars allow no open item.
# The stepping's worst endpoints at each revision's clock follow its
# whole run, on that run's parasitics.
release_run() {
    local rows
    rows=$(grep "^vcat_deskew$1:" signoff/pending)
    if [ -n "$rows" ]; then
        skip_step "release$1" "the release bars allow no open item, and signoff/pending lists: $rows"
        return
    fi
    start_step "release$1" signoff_step "$STEP_LOGS/release$1_run.log" "signoff/vcat_deskew$1.toml" -j $SIGNOFF_JOBS \
        --release --out "build/signoff/vcat_deskew$1_release"
}
wait_release() {
    [ -z "${step_pid[release$1]:-}" ] || wait_step "release$1"
}
wait_step signoff
if [ "$release" = 1 ]; then
    release_run ""
    wait_step signoff_eco93
fi
start_step signoff_eco signoff_step $STEP_LOGS/signoff_eco_run.log signoff/vcat_deskew_eco.toml -j $SIGNOFF_JOBS "${record[@]}"
if [ "$release" = 1 ]; then
    wait_release ""
    release_run _eco93
else
    wait_step signoff_eco93
fi
step eco93_endpoints make eco-endpoints ECO_NAME=eco93 $eco_inputs
wait_step signoff_eco
step eco_endpoints make eco-endpoints $eco_inputs
[ "$release" = 1 ] && release_run _eco
[ "$release" = 1 ] && wait_release _eco93
[ "$release" = 1 ] && wait_release _eco
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    step record bash -c 'for name in vcat_deskew vcat_deskew_eco vcat_deskew_eco93; do grep -q "^$name," runs/signoff.csv || exit 1; done'
fi

finish
