#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh  Continuous integration checks with a pass count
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
        echo "-- $name passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "-- $name FAILED"
    fi
}

# Function checks
step function signoff run signoff/ds_mapper.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j "$THREADS"

# Every bench run at bench seeds 1 to 20
step bench-seeds make bench-seeds

# Idle words of fill_long at bench seeds 1 to 24 against release 2.3's RTL
step fill-long-seeds make fill-long-seeds

# Held-entry simulation with held lengths at the map's front, both simulators
step held-swap-front make held-swap-front

# Flow through global placement and scan stitching
step flow make ci-flow THREADS="$THREADS"

# Metal-revision ties of the synthesized netlist traced to their read bits
step ties make tie-check
step ties-bad make test-tie-check

# Scan shift through the stitched chains and unknowns after reset
step scan-shift make scan-shift THREADS="$THREADS"
step reset-xcheck make reset-xcheck

# Last netlist of the flow against the RTL
step equivalence make equiv THREADS="$THREADS"

step equivalence-fault make test-equiv-check THREADS="$THREADS"

# Constraints and taps on the placed layout
step early signoff run signoff/ds_mapper.toml --early build/scan_stitch/ds_mapper.def -j "$THREADS"

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
