#!/bin/bash
# Full sign-off run
set -u
cd "$(dirname "$0")/.."

CONFIG=signoff/barwon_bdm.toml
OUT=build/signoff/barwon_bdm
THREADS=${FLOW_THREADS:-8}
CORES=${SIGNOFF_CORES:-10}

# Count each step's result
source scripts/steps.sh

# Judge a sign-off run by the command's own verdict
# SIGNOFF_RECORD=1 writes the run's figures to runs/signoff.csv, for the run whose figures the README gives.
signoff_step() {
    signoff run "$CONFIG" -j "$CORES" ${SIGNOFF_RECORD:+--record} "$@" 2>&1 | tee build/signoff.log
    [ "${PIPESTATUS[0]}" -eq 0 ] && tail -1 build/signoff.log | grep -Eq "^SIGNOFF (PASS|OPEN)"
}

# Run the own checks that need no extracted parasitics, beside the sign-off run
# They write their own summary, which is counted as one step once they end.
own_checks() {
    source scripts/steps.sh
    step outline make outline-report
    step floorplan-rules make check-floorplan
    step staging make check-staging STAGING_DB=build/barwon_bdm/final.odb
    step shift-sim make shift-sim
    step reset-x-sim make reset-x-sim
    step reset-x-sim-final make reset-x-sim RESET_X_DB=build/barwon_bdm/final.odb
    step own-checks-test make own-checks-test
    step floorplan-rules-test make check-floorplan-test
    step sims-test make sims-test
    echo "failed steps:${failures:- none}"
    echo "own checks: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}

mkdir -p build

# Layout to GDS
# Stop when the flow fails, since the checks would otherwise judge the layout of an earlier run.
step flow make gds FLOW_THREADS="$THREADS"
if [ "$failed" -ne 0 ]; then
    echo "failed steps:$failures"
    echo "signoff: $passed passed, $failed failed"
    exit 1
fi

# Own checks in the background, every check of the sign-off command in the foreground
own_checks > build/own_checks.log 2>&1 &
own_pid=$!
step signoff signoff_step

# Clock and Gray-bus reports with the command's extracted parasitics where it wrote them
slow_spef=$(ls $OUT/parasitics/ss_100C_1v60*.spef 2>/dev/null | head -1)
fast_spef=$(ls $OUT/parasitics/ff_n40C_1v95*.spef 2>/dev/null | head -1)
step clock-report make clock-report TIMING_CHECK_DB=build/barwon_bdm/final.odb SLOW_SPEF="$slow_spef" FAST_SPEF="$fast_spef"
step gray-report make gray-report TIMING_CHECK_DB=build/barwon_bdm/final.odb SLOW_SPEF="$slow_spef" FAST_SPEF="$fast_spef"
step scan-enable-report make scan-enable-report TIMING_CHECK_DB=build/barwon_bdm/final.odb SLOW_SPEF="$slow_spef" FAST_SPEF="$fast_spef"
step path-excerpt make path-excerpt TIMING_CHECK_DB=build/barwon_bdm/final.odb SLOW_SPEF="$slow_spef"

# Count the background checks
echo "=== step own-checks: see build/own_checks.log"
if wait $own_pid; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
    failures="$failures own-checks"
fi
grep "^=== step\|own checks:" build/own_checks.log

echo "failed steps:${failures:- none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
