#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff.sh  Clean rebuild, sign-off run and the project's own checks
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
passed=0
failed=0
failures=()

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

# Sign-off
step signoff signoff run signoff/ds_mapper.toml -j "$THREADS" ${SIGNOFF_ARGS:-}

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

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
