#!/usr/bin/env bash
# Sign-off of the block from a clean checkout
set -uo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export THREADS=${THREADS:-8}
export STEP_LOGS=build/signoff_steps STEP_PREFIX=signoff
SIGNOFF_JOBS=${SIGNOFF_JOBS:-8}
source scripts/steps.sh

# Build the layout to GDS and the hand-off views
step layout make final
step views make views views-bad

# Feed points of the static IR drop must match the routed straps
step power_sources bash -c 'python3 scripts/power_sources.py build/vcat_deskew/final.def build/vcat_deskew/power_sources.toml &&
    diff signoff/vcat_deskew.power.toml build/vcat_deskew/power_sources.toml'

# Checks that the sign-off command does not make
step xcheck make xcheck xcheck-bad
step floorplan make check-floorplan check-floorplan-bad check-floorplan-final check-floorplan-final-bad
step clock make clock-report-bad
step scan_shift make scan-shift scan-shift-bad
listed_step equivalence make equivalence
step equivalence_fault make equivalence-bad

# Every sign-off check, in both modes and at both corners. With
# SIGNOFF_RECORD=1 the run writes its main figures to runs/signoff.csv,
# which must then be committed.
record=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)
step signoff signoff_step build/signoff_steps/signoff_run.log signoff/vcat_deskew.toml -j $SIGNOFF_JOBS "${record[@]}"

finish
