#!/bin/bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-/usr/bin/python3}
CONFIG=signoff/barwon_bdm.toml

# Count each step's result
source scripts/steps.sh

# Sign-off groups, judged by the command's own verdict
signoff_step() {
    local log=$1
    shift
    signoff "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    if [ "$status" -ne 0 ]; then
        return 1
    fi
    tail -1 "$log" | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"
}

mkdir -p build/ci

# Reference model and committed cases
step model env PYTHONDONTWRITEBYTECODE=1 "$PYTHON" -m pytest -q -p no:cacheprovider model

# Generated rotation table rows
step rotation-table "$PYTHON" scripts/rotation_table_rows.py --check

# Specification's lock, design description, testbench, mutants and coverage
step signoff-function signoff_step build/ci/function.log run "$CONFIG" --only lock,design,bench,mutants,coverage

# Flow through global placement and scan stitching
step flow make stitch

# Floorplan and scan rules on the globally placed database, and their own failing case
step floorplan-rules make ci-floorplan-rules
step floorplan-rules-fail make ci-floorplan-rules-fail

# Outline and starting utilization, and each own timing check's failing case
step outline make outline-report
step own-checks-fail make own-checks-test TEST_TIMING_DB=build/barwon_bdm/stitch.odb

# Constraints and taps on the globally placed database
step signoff-early signoff_step build/ci/early.log run "$CONFIG" --early build/barwon_bdm/stitch.odb

echo "failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
