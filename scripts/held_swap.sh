#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# held_swap.sh  Held lookahead lengths across map swaps, both simulators
# ----------------------------------------------------------------------------
# Usage: scripts/held_swap.sh [--rtl DIR] [--out DIR] [--verilator-only|--EVENT-only]
#                             [--jobs N] [--seed N] [--phases 'P ...'] [--scenarios 'S ...']
#                             [--plusargs 'EXTRA']
# EVENT is the event-driven simulator that tools/simulators.sh names.
set -u
cd "$(dirname "$0")/.."
CHECK_THREADS=${CHECK_THREADS:-1}
source tools/check_simulation.sh

ROOT=$PWD
RTL=rtl
OUT=$ROOT/build/held_swap
SIMULATORS="verilator $EVENT_SIMULATOR"
JOBS=4
SEED=1
PHASES="0 1 2 3"
# Removals at a swap, at a cut walk by the stage that holds the destination,
# by the lookahead entry of its length and by the queue position that
# decides its parking, and removals timed from the pins alone. Queue
# position 3 never decides a parking. A held destination reaches it only
# while it is also the current allocation, and it leaves its last stage only
# when the current allocation changes, after which the queue holds at most
# three entries.
SCENARIOS="return cascade cut_current cut_next cut_view cut_queue entry0 entry1 entry2 entry3 entry4 entry5
           neighbour0 neighbour1 neighbour2 only0 only2 fill0 fill1 fill2 fill3 fill4"
EXTRA=""
PERIOD_NS=0.941176

fail() {
  echo "FAIL held swap: $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl)            shift; RTL=$1 ;;
    --out)            shift; OUT=$1 ;;
    --verilator-only) SIMULATORS="verilator" ;;
    --"$EVENT_SIMULATOR"-only) SIMULATORS="$EVENT_SIMULATOR" ;;
    --jobs)           shift; JOBS=$1 ;;
    --seed)           shift; SEED=$1 ;;
    --phases)         shift; PHASES=$1 ;;
    --scenarios)      shift; SCENARIOS=$1 ;;
    --plusargs)       shift; EXTRA=$1 ;;
    *)                fail "unknown option $1" ;;
  esac
  shift
done

# ============================================================================
# File list
# ============================================================================
# Each file of the folder's list is taken from the folder itself, by its path
# below the last rtl/ of the line, so that a copy runs its own files. A
# scheduler with parked lengths turns on the checks of them.
RTL=$(cd "$RTL" 2>/dev/null && pwd) || fail "no RTL folder $RTL"
[ -f "$RTL/files.f" ] || fail "no $RTL/files.f"
[ -f "$RTL/scheduler.sv" ] || fail "no $RTL/scheduler.sv"
mkdir -p "$OUT" || fail "cannot make $OUT"
OUT=$(cd "$OUT" && pwd)

LIST=$OUT/files.f
PARKED=0
if grep -q 'parked_lanes' "$RTL/scheduler.sv"; then
  PARKED=1
  echo "+define+HELD_SWAP_PARKED" > "$LIST"
else
  : > "$LIST"
fi
echo "-f $ROOT/tb/models/models.f" >> "$LIST"
while IFS= read -r line; do
  [ -z "$line" ] && continue
  case "$line" in
    rtl/*|*/rtl/*) echo "$RTL/${line##*rtl/}" >> "$LIST" ;;
    *)             fail "unparsed line in $RTL/files.f: $line" ;;
  esac
done < "$RTL/files.f"
for file in tb/ds_mapper_model.sv tests/held_swap/held_swap_check.sv tests/held_swap/held_swap_tb.sv; do
  echo "$ROOT/$file" >> "$LIST"
done
while IFS= read -r line; do
  case "$line" in
    +define+*) ;;
    -f\ *)     [ -f "${line#-f }" ] || fail "missing ${line#-f }" ;;
    *)         [ -f "$line" ] || fail "missing $line" ;;
  esac
done < "$LIST"

echo "RTL $RTL, parked length checks $([ "$PARKED" -eq 1 ] && echo on || echo off), seed $SEED"
echo "runs in $OUT"

RUNS=()
for scenario in $SCENARIOS; do
  for phase in $PHASES; do
    RUNS+=("$scenario $phase")
  done
done

PASSED=0
FAILED=0
: > "$OUT/positions.txt"

# A run passes when the simulator exits 0, the checker prints HELD SWAP PASS,
# the bench's last line is BENCH PASS and no error line appears.
judge() {
  local log=$1 status=$2 last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  [ "$status" -eq 0 ] &&
    [ "$(grep -c '^HELD SWAP PASS' "$log")" -eq 1 ] &&
    ! grep -q '^HELD SWAP FAIL' "$log" &&
    [ "$last" = "BENCH PASS" ] &&
    ! grep -qE 'BENCH FAIL|%Error|^ERROR|Assertion failed' "$log"
}

report() {
  local simulator=$1 scenario=$2 phase=$3 log=$4 status=$5 seconds=$6 result verdict
  if judge "$log" "$status"; then
    result=pass
    PASSED=$((PASSED + 1))
  else
    result=FAIL
    FAILED=$((FAILED + 1))
  fi
  verdict=$(grep -E '^HELD SWAP (PASS|FAIL)' "$log" | head -n 1)
  [ -z "$verdict" ] && verdict="no verdict, exit $status: $(tail -n 1 "$log")"
  stages=$(sed -n 's/^held_swap: cut stages: //p' "$log" | head -n 1)
  positions=$(sed -n 's/^held_swap: positions: //p' "$log" | head -n 1)
  printf '%-9s %-11s phase %s  %-4s %6.1f s  stages %-24s %-36s %s  [%s]\n' "$simulator" "$scenario" "$phase" \
    "$result" "$seconds" "${stages:-unknown}" "${positions:-unknown}" "$verdict" \
    "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)"
  echo "$scenario|${stages:-unknown}|${positions:-unknown}" >> "$OUT/positions.txt"
}

# ============================================================================
# Verilator
# ============================================================================
if [[ " $SIMULATORS " == *" verilator "* ]]; then
  BUILD=$OUT/verilator
  mkdir -p "$BUILD"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --top-module held_swap_tb -f "$LIST" -Mdir "$BUILD" -o held_swap_tb \
       -j "$JOBS" > "$OUT/verilator_build.log" 2>&1; then
    echo "verilator build failed, see $OUT/verilator_build.log"
    FAILED=$((FAILED + ${#RUNS[@]}))
  else
    for run in "${RUNS[@]}"; do
      read -r scenario phase <<< "$run"
      log=$OUT/verilator_${scenario}_$phase.log
      start=$(date +%s.%N)
      # shellcheck disable=SC2086
      timeout 600 "$BUILD/held_swap_tb" +scenario="$scenario" +phase="$phase" +seed="$SEED" \
        $EXTRA +period_ns=$PERIOD_NS > "$log" 2>&1
      status=$?
      report verilator "$scenario" "$phase" "$log" "$status" "$(echo "$(date +%s.%N) - $start" | bc)"
    done
  fi
fi

# ============================================================================
# Event-driven simulator
# ============================================================================
# Each run compiles on its own. The runs go one at a time, so that with the
# simulator's own threads they stay within the thread budget.
if [[ " $SIMULATORS " == *" $EVENT_SIMULATOR "* ]]; then
  for run in "${RUNS[@]}"; do
    read -r scenario phase <<< "$run"
    log=$OUT/${EVENT_SIMULATOR}_${scenario}_$phase.log
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    rtl_simulate 1800 "$LIST" held_swap_tb "$SEED" +scenario="$scenario" +phase="$phase" \
      +seed="$SEED" $EXTRA +period_ns=$PERIOD_NS > "$log" 2>&1
    status=$?
    report "$EVENT_SIMULATOR" "$scenario" "$phase" "$log" "$status" "$(echo "$(date +%s.%N) - $start" | bc)"
  done
fi

# ============================================================================
# Position table
# ============================================================================
# The walk stage at a cut, the lookahead entries and the queue positions that
# each scenario reached, one row for each variant seen over its runs
echo "position table"
printf '  %-11s %-24s %s\n' scenario "cut stages" "lookahead entries and queue positions"
for scenario in $SCENARIOS; do
  grep "^$scenario|" "$OUT/positions.txt" | sort | uniq -c |
    awk -F'|' '{ split($1, head, " "); printf "  %-11s %-24s %s (%s runs)\n", head[2], $2, $3, head[1] }'
done

echo "$PASSED passed, $FAILED failed"
[ "$FAILED" -eq 0 ] && [ "$PASSED" -gt 0 ]
