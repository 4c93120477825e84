#!/usr/bin/env bash
# Project checks, as CI runs them
set -uo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export THREADS=${THREADS:-8}
export STEP_LOGS=build/ci STEP_PREFIX=ci
source scripts/steps.sh

step reference_model python3 -m unittest discover -s model -p 'test_*.py' -v
step xcheck make xcheck xcheck-bad
step bench signoff_step build/ci/bench_signoff.log signoff/vcat_deskew.toml -j 8 \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci
step place make place
step floorplan make check-floorplan check-floorplan-bad
listed_step equivalence make equivalence
step equivalence_fault make equivalence-bad
step scan_shift make scan-shift scan-shift-bad
step early signoff_step build/ci/early_signoff.log signoff/vcat_deskew.toml -j 8 \
    --early build/vcat_deskew/6_place.def --out build/signoff/early

finish
