#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff.sh  Clean rebuild, sign-off runs and the project's own checks
# ----------------------------------------------------------------------------
# Release 1.1 is built and judged first, then the ECO on its layout. The
# summary prints each sign-off run's verdict line as printed. A sign-off step
# counts as passed only on SIGNOFF PASS; OPEN is counted as open, and the
# script then exits 1, since the block is not signed off.
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

# --record renews the recorded figures of both runs, and --release holds the
# ECO to the release bars.
record=()
eco_release=()
for option in "$@"; do
    case "$option" in
        --record)  record=(--record) ;;
        --release) eco_release=(--release) ;;
        *)         echo "usage: scripts/signoff.sh [--record] [--release]"; exit 2 ;;
    esac
done

THREADS=${THREADS:-8}
BUILD_LOG_DIR=${BUILD_DIR:-build}/logs
passed=0
failed=0
open=0
failures=()
declare -A verdicts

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

# Sign-off: the step passes on SIGNOFF PASS alone. OPEN exits 0 but leaves
# items open, so it is counted as open; any other verdict, or none, fails.
# signoff_step NAME CONFIGURATION LOG [OPTIONS ...]
signoff_step() {
    local name=$1 configuration=$2 log=$3
    shift 3
    echo "== signoff $name"
    mkdir -p "$(dirname "$log")"
    signoff run "$configuration" -j "$THREADS" ${SIGNOFF_ARGS:-} "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    local verdict
    verdict=$(grep -E '^SIGNOFF [A-Z]+' "$log" | tail -1)
    [ -n "$verdict" ] || verdict="no verdict line (exit $status)"
    verdicts[$name]=$verdict
    case "$verdict" in
        "SIGNOFF PASS"*)
            if [ "$status" -eq 0 ]; then
                passed=$((passed + 1))
                return
            fi ;;
        "SIGNOFF OPEN"*)
            if [ "$status" -eq 0 ]; then
                open=$((open + 1))
                echo "-- signoff $name OPEN"
                return
            fi ;;
    esac
    failed=$((failed + 1))
    failures+=("signoff $name")
    echo "-- signoff $name FAILED"
}

# ----------------------------------------------------------------------------
# Release 1.1
# ----------------------------------------------------------------------------
# Layout to GDS and the hand-off views
step layout make final handoff layout-picture THREADS="$THREADS"
step handoff-faults make test-handoff THREADS="$THREADS"
step handoff-equivalence make equiv-handoff THREADS="$THREADS"

signoff_step ds_mapper signoff/ds_mapper.toml "$BUILD_LOG_DIR/signoff.log" "${record[@]}"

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

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Patched sources, synthesis and the layout stages on release 1.1's layout,
# then the hand-off views and the picture of the ECO
step eco-layout make eco eco-handoff eco-layout-picture THREADS="$THREADS"
step eco-handoff-faults make test-eco-handoff THREADS="$THREADS"
step eco-handoff-equivalence make eco-equiv-handoff THREADS="$THREADS"

signoff_step ds_mapper_eco signoff/ds_mapper_eco.toml "$BUILD_LOG_DIR/signoff_eco.log" \
    "${record[@]}" "${eco_release[@]}"

# Own checks on the ECO layout, each with its failing case on the ECO build
step eco-scan-shift       make eco-scan-shift THREADS="$THREADS"
step eco-scan-shift-bad   make test-eco-scan-shift THREADS="$THREADS"
step eco-reset-xcheck     make eco-reset-xcheck
step eco-reset-xcheck-bad make test-eco-reset-xcheck
step eco-vt-share         make eco-vt-share
step eco-clocks           make eco-clock-report THREADS="$THREADS"
step eco-clocks-bad       make test-eco-clock-report THREADS="$THREADS"
step eco-floorplan        make eco-check-floorplan THREADS="$THREADS"
step eco-floorplan-bad    make test-eco-floorplan-check THREADS="$THREADS"
step eco-instances        make eco-count THREADS="$THREADS"
step eco-start-bad        make test-eco-start-check THREADS="$THREADS"

# The control of the bench's removed-destination case
step eco-bench-control make eco-bench-control

# Held lookahead entries after a swap: the patched RTL passes, release 1.1's
# must fail, and so must the patched RTL's assertion without parking
step held-swap        make eco-held-swap
step held-swap-bad    make test-eco-held-swap
step held-assert-bad  make test-eco-held-assert

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
for name in ds_mapper ds_mapper_eco; do
    echo "sign-off verdict $name: ${verdicts[$name]:-not run}"
done
if [ "$open" -gt 0 ]; then
    echo "$passed passed, $failed failed, $open open (signoff: not signed off)"
else
    echo "$passed passed, $failed failed"
fi
[ "$failed" -eq 0 ] && [ "$open" -eq 0 ]
