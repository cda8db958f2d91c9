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

# --record renews the recorded figures, and --release holds the run to the
# release bars.
options=()
for option in "$@"; do
    case "$option" in
        --record)  options+=(--record) ;;
        --release) options+=(--release) ;;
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
# Layout and sign-off
# ----------------------------------------------------------------------------
# Layout to GDS and the hand-off views
step layout make final handoff layout-picture THREADS="$THREADS"
step handoff-faults make test-handoff THREADS="$THREADS"
step handoff-equivalence make equiv-handoff THREADS="$THREADS"

signoff_step ds_mapper signoff/ds_mapper.toml "$BUILD_LOG_DIR/signoff.log" "${options[@]}"

# Own checks on the final layout
step scan-shift   make scan-shift THREADS="$THREADS"
step reset-xcheck make reset-xcheck RESET_NETLIST=build/final/ds_mapper.v
step vt-share     make vt-share
step clocks       make clock-report THREADS="$THREADS"
step clocks-bad   make test-clock-report THREADS="$THREADS"
step gating       make gating-report THREADS="$THREADS"
step gating-bad   make test-gating-report THREADS="$THREADS"
step floorplan    make check-floorplan-placed THREADS="$THREADS"
step route-gate-bad make test-route-gate THREADS="$THREADS"
step shift-clocks-bad make test-shift-clocks THREADS="$THREADS"
step scan-gates-bad make test-scan-gates THREADS="$THREADS"
step instances    make count COUNT_STAGE=final THREADS="$THREADS"

# Pins and outline at release 2.1's, and the spare cells
step pins           make pin-check THREADS="$THREADS"
step pins-bad       make test-pin-check THREADS="$THREADS"
step pin-table-bad  make test-pin-table THREADS="$THREADS"
step spares         make spare-report THREADS="$THREADS"
step spares-bad     make test-spare-report THREADS="$THREADS"

# Metal-revision ties traced to their read bits with the loads of synthesis,
# and every spare cell and tie fixed in place
step ties             make tie-check TIE_NETLIST=build/final/ds_mapper.v TIE_REFERENCE=build/synth/ds_mapper.v
step ties-bad         make test-tie-check TIE_NETLIST=build/final/ds_mapper.v
step spare-places     make spare-check THREADS="$THREADS"
step spare-places-bad make test-spare-check THREADS="$THREADS"

# Clock gating by unit and class from the power table of the run above
POWER_TABLE=build/signoff/ds_mapper/power/instances.tsv
step gating-table     make gating-table POWER_TABLE="$POWER_TABLE"
step gating-table-bad make test-gating-table POWER_TABLE="$POWER_TABLE"
step entry-power      make entry-power POWER_TABLE="$POWER_TABLE"
step entry-power-bad  make test-entry-power POWER_TABLE="$POWER_TABLE"

# ----------------------------------------------------------------------------
# Held entries and the bench control
# ----------------------------------------------------------------------------
# Held lookahead entries after a swap on rtl/: the simulation and the map's
# front case pass, release 1.1's RTL must fail, and so must the assertion
# without parking
step held-swap        make held-swap
step held-swap-front  make held-swap-front
step held-swap-bad    make test-held-swap
step held-assert-bad  make test-held-assert

# A lone destination after removals keeps full rate only if held entries
# park, which the same case without parking must fail
step held-alone       make held-swap-alone
step held-alone-bad   make test-held-swap-alone

# The control of the bench's removed-destination case
step bench-control make bench-control

# The bench's held-pair, held-restart, slot-loop and ID checks must fail on
# their bad copies
step bench-parking-bad  make test-bench-parking
step bench-restart-bad  make test-bench-restart
step slot-loop-bad      make test-slot-loop
step bench-id-bad       make test-bench-id

# The model's padding rule on written word streams, and its failing form
# with one idle word more after each accepted padding
step padding-rule       make padding-rule
step padding-rule-bad   make test-padding-rule

# The check of returned frame slots must fail on release 2.3's RTL, which
# returned a slot twice after a direct restart
step slot-twice-bad     make test-bench-slot-twice

# The cut_walks run must fail on release 2.4's RTL, whose output queue ran
# empty in the frame after a walk cut by fec_frame_sync
step cut-walk-bad       make test-bench-cut-walk

# The cut_restart run must fail on a copy of the RTL whose cut-walk restart
# skips its length read on a stale request
step mutant-23-bad      make test-bench-mutant-23

# Fill with long allocations at NUM_DEST 64 and 48, and its failing form
step fill-long          make fill-long
step fill-long-bad      make test-fill-long

# Fill with long allocations at bench seeds 1 to 24 against release 2.3's
# RTL, and its failing form on release 2.4's RTL
step fill-long-seeds     make fill-long-seeds
step fill-long-seeds-bad make test-fill-long-seeds

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------
# The rehearsal of a change in the metal layers alone, on the final layout
# above, with its own sign-off checks and clock report, and the stage's
# failing forms: a wrong base hash and hold repair left on
step rehearsal        make rehearsal THREADS="$THREADS"
step metal-change-bad make test-metal-change THREADS="$THREADS"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "sign-off verdict ds_mapper: ${verdicts[ds_mapper]:-not run}"
rehearsal_verdict=$(grep -E '^SIGNOFF [A-Z]+' "$BUILD_LOG_DIR/rehearsal_signoff.log" 2>/dev/null | tail -1)
echo "sign-off verdict rehearsal: ${rehearsal_verdict:-not run}"
if [ "$open" -gt 0 ]; then
    echo "$passed passed, $failed failed, $open open (signoff: not signed off)"
else
    echo "$passed passed, $failed failed"
fi
[ "$failed" -eq 0 ] && [ "$open" -eq 0 ]
