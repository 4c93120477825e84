#!/usr/bin/env bash
# Sign-off of both revisions from a clean checkout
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

# Round 0: the routed base timed by sign-off at the ECO clock
step eco_round_0 make eco-round-0

# ECO rounds on the routed base, their bounds and their equivalence
step eco make eco eco-bounds eco-bounds-bad ECO_PARASITICS=$base_parasitics/parasitics
listed_step eco_equivalence make eco-equivalence ECO_PARASITICS=$base_parasitics/parasitics

# Hand-off views of both revisions
step views make views views-bad ECO_PARASITICS=$base_parasitics/parasitics

# Whole sign-off runs of both revisions, in the background while the own
# checks run. With SIGNOFF_RECORD=1 each writes its figures to
# runs/signoff.csv, which must then be committed; the runs end minutes
# apart, since the own checks stand between their starts.
record=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)
start_step signoff signoff_step $STEP_LOGS/signoff_run.log signoff/vcat_deskew.toml -j $SIGNOFF_JOBS "${record[@]}"

# Checks that the sign-off command does not make
step xcheck make xcheck xcheck-bad
step floorplan make check-floorplan check-floorplan-bad check-floorplan-final check-floorplan-final-bad
step clock make clock-report-bad
step scan_shift make scan-shift scan-shift-bad
listed_step equivalence make equivalence
step equivalence_fault make equivalence-bad
step timing_fault make signoff-timing-bad TIMING_SIGNOFF=$base_parasitics

start_step signoff_eco signoff_step $STEP_LOGS/signoff_eco_run.log signoff/vcat_deskew_eco.toml -j $SIGNOFF_JOBS "${record[@]}"

# Long testbench cases, outside CI
listed_step regression make -j 4 regression
step regression_fault make regression-bad

wait_step signoff
wait_step signoff_eco
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    step record bash -c 'grep -q "^vcat_deskew," runs/signoff.csv && grep -q "^vcat_deskew_eco," runs/signoff.csv'
fi

# Release bars on both revisions, with SIGNOFF_RELEASE=1
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
    start_step release signoff_step $STEP_LOGS/release_run.log signoff/vcat_deskew.toml -j $SIGNOFF_JOBS \
        --release --out build/signoff/vcat_deskew_release
    start_step release_eco signoff_step $STEP_LOGS/release_eco_run.log signoff/vcat_deskew_eco.toml -j $SIGNOFF_JOBS \
        --release --out build/signoff/vcat_deskew_eco_release
    wait_step release
    wait_step release_eco
fi

finish
