#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff.sh  Clean rebuild, sign-off run and the project's own checks
# ----------------------------------------------------------------------------
# The summary prints the sign-off run's verdict line as printed. The sign-off
# step counts as passed only on SIGNOFF PASS; OPEN is counted as open, and the
# script then exits 1, since the block is not signed off.
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
passed=0
failed=0
open=0
failures=()
verdict=""

step() {
    local name=$1
    shift
    echo "== $name"
    if "$@"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "-- $name FAILED"
    fi
}

# Layout to GDS and the hand-off views
step layout make final handoff layout-picture THREADS="$THREADS"
step handoff-faults make test-handoff THREADS="$THREADS"
step handoff-equivalence make equiv-handoff THREADS="$THREADS"

# Sign-off: the step passes on SIGNOFF PASS alone. OPEN exits 0 but leaves
# items open, so it is counted as open; any other verdict, or none, fails.
signoff_step() {
    local log=$BUILD_LOG_DIR/signoff.log
    echo "== signoff"
    mkdir -p "$BUILD_LOG_DIR"
    signoff run signoff/ds_mapper.toml -j "$THREADS" ${SIGNOFF_ARGS:-} 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    verdict=$(grep -E '^SIGNOFF [A-Z]+' "$log" | tail -1)
    case "$verdict" in
        "SIGNOFF PASS"*)
            if [ "$status" -eq 0 ]; then
                passed=$((passed + 1))
                return
            fi ;;
        "SIGNOFF OPEN"*)
            if [ "$status" -eq 0 ]; then
                open=$((open + 1))
                echo "-- signoff OPEN"
                return
            fi ;;
    esac
    [ -n "$verdict" ] || verdict="no verdict line (exit $status)"
    failed=$((failed + 1))
    failures+=("signoff")
    echo "-- signoff FAILED"
}
BUILD_LOG_DIR=${BUILD_DIR:-build}/logs
signoff_step

# Own checks on the final layout
step scan-shift   make scan-shift THREADS="$THREADS"
step reset-xcheck make reset-xcheck RESET_NETLIST=build/final/ds_mapper.v
step vt-share     make vt-share
step clocks       make clock-report THREADS="$THREADS"
step floorplan    make check-floorplan-placed THREADS="$THREADS"
step instances    make count COUNT_STAGE=final THREADS="$THREADS"

# Proof that the context reset priority mutant is equivalent, and its bad case
step mutant-proof      make mutant-proof
step mutant-proof-bad  make test-mutant-proof

# Proof that the packed flag vectors equal release 1.0's arrays, and its bad case
step flag-form-proof      make flag-form-proof
step flag-form-proof-bad  make test-flag-form-proof
step flag-form-equiv      make flag-form-equiv THREADS="$THREADS"
step flag-form-equiv-bad  make test-flag-form-equiv THREADS="$THREADS"

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "sign-off verdict: $verdict"
if [ "$open" -gt 0 ]; then
    echo "$passed passed, $failed failed, $open open (signoff: not signed off)"
else
    echo "$passed passed, $failed failed"
fi
[ "$failed" -eq 0 ] && [ "$open" -eq 0 ]
