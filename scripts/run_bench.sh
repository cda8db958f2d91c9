#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_bench.sh  Bench runs in both simulators with a pass summary
# ----------------------------------------------------------------------------
# Usage: scripts/run_bench.sh [--verilator-only|--event-only] [--design] [--files LIST] [--out DIR] [--jobs N]
#                             [--plusargs 'EXTRA'] [--seeds N] [TEST ...]
# --event-only runs the event-driven simulator that tools/simulators.sh names.
set -u
cd "$(dirname "$0")/.."
source tools/simulators.sh

ROOT=$PWD
OUT=$ROOT/build/tb/runs
PERIOD_NS=0.941176
JOBS=4
SIMULATORS="verilator $EVENT_SIMULATOR"
SELECT=()
DESIGN=0
EXTRA=""
SEEDS=0
BENCH_LIST=tb/bench.f

while [ $# -gt 0 ]; do
  case "$1" in
    --verilator-only) SIMULATORS="verilator" ;;
    --"$EVENT_SIMULATOR"-only|--event-only) SIMULATORS="$EVENT_SIMULATOR" ;;
    --jobs)           shift; JOBS=$1 ;;
    --design)         DESIGN=1 ;;
    --plusargs)       shift; EXTRA="$1" ;;
    --seeds)          shift; SEEDS=$1 ;;
    --files)          shift; BENCH_LIST=$1 ;;
    --out)            shift; OUT=$1 ;;
    *)                SELECT+=("$1") ;;
  esac
  shift
done

# ============================================================================
# Run list: the bench entry of design.json with --design
# ============================================================================
PLUSARGS=()
if [ "$DESIGN" -eq 1 ]; then
  while IFS= read -r line; do
    PLUSARGS+=("$line")
  done < <(python3 -c 'import json; [print(p) for p in (json.load(open("design.json")).get("bench") or {}).get("plusargs") or []]')
fi
if [ ${#PLUSARGS[@]} -eq 0 ]; then
  for test in workload swap reset_core reset_apb errors min_alloc sparse overrun single odd_sizes take_gaps apb; do
    PLUSARGS+=("+test=$test")
  done
fi
# A name selects the run of that test list, or one test of a list, which
# then runs alone with the run's other plusargs.
if [ ${#SELECT[@]} -gt 0 ]; then
  CHOSEN=()
  MATCHED=()
  for entry in "${PLUSARGS[@]}"; do
    list=$(echo " $entry " | sed -n -e 's/.* +test=\([^ ]*\) .*/\1/p')
    rest=$(echo " $entry " | sed -e 's/ +test=[^ ]*//' -e 's/^ *//' -e 's/ *$//')
    for name in "${SELECT[@]}"; do
      if [ "$name" = "$list" ]; then
        CHOSEN+=("$entry")
        MATCHED+=("$name")
      elif [[ ",$list," == *",$name,"* ]]; then
        CHOSEN+=("$(echo "+test=$name $rest" | sed -e 's/ *$//')")
        MATCHED+=("$name")
      fi
    done
  done
  # A name that selects nothing is an error, not an empty pass
  for name in "${SELECT[@]}"; do
    if [[ " ${MATCHED[*]:-} " != *" $name "* ]]; then
      echo "FAIL run_bench: $name is not a run or test of the run list (add --design for the design list)"
      exit 1
    fi
  done
  PLUSARGS=("${CHOSEN[@]}")
fi

# With --seeds N every run is repeated at bench seeds 1 to N.
if [ "$SEEDS" -gt 0 ]; then
  SEEDED=()
  for entry in "${PLUSARGS[@]}"; do
    base=$(echo "$entry" | sed -e 's/ *+seed=[0-9]*//')
    for seed in $(seq 1 "$SEEDS"); do
      SEEDED+=("$base +seed=$seed")
    done
  done
  PLUSARGS=("${SEEDED[@]}")
fi

mkdir -p "$OUT"
PASSED=0
FAILED=0

run_name() {
  echo "$1" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/[^A-Za-z0-9=,_.-]/_/g'
}

# Passes when the last line printed by the bench is BENCH PASS and no error
# line or failed assertion appears.
judge() {
  local log=$1
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|^ERROR|Assertion failed|\$error' "$log"; then
    return 0
  fi
  return 1
}

# ============================================================================
# Verilator
# ============================================================================
if [[ " $SIMULATORS " == *" verilator "* ]]; then
  BUILD=$OUT/verilator
  mkdir -p "$BUILD"
  start=$(date +%s.%N)
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --top-module ds_mapper_tb -f "$BENCH_LIST" -Mdir "$BUILD" -o ds_mapper_tb \
       -j "$JOBS" > "$OUT/verilator_build.log" 2>&1; then
    echo "verilator build failed, see $OUT/verilator_build.log"
    FAILED=$((FAILED + ${#PLUSARGS[@]}))
  else
    printf 'verilator build %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
    total=0
    for entry in "${PLUSARGS[@]}"; do
      name=$(run_name "$entry")
      log=$OUT/verilator_$name.log
      start=$(date +%s.%N)
      # shellcheck disable=SC2086
      timeout 300 "$BUILD/ds_mapper_tb" $entry $EXTRA +period_ns=$PERIOD_NS > "$log" 2>&1
      seconds=$(echo "$(date +%s.%N) - $start" | bc)
      total=$(echo "$total + $seconds" | bc)
      if judge "$log"; then
        result=pass
        PASSED=$((PASSED + 1))
      else
        result=FAIL
        FAILED=$((FAILED + 1))
      fi
      printf 'verilator %-28s %-4s %6.2f s  %s\n' "$name" "$result" "$seconds" \
        "$(grep -E '^FIGURE' "$log" | tr '\n' ' ')"
    done
    printf 'verilator all runs %.2f s\n' "$total"
  fi
fi

# ============================================================================
# Event-driven simulator
# ============================================================================
if [[ " $SIMULATORS " == *" $EVENT_SIMULATOR "* ]]; then
  running=0
  for entry in "${PLUSARGS[@]}"; do
    name=$(run_name "$entry")
    (
      log=$OUT/${EVENT_SIMULATOR}_$name.log
      start=$(date +%s.%N)
      # shellcheck disable=SC2086
      event_simulate 3600 "$BENCH_LIST" ds_mapper_tb 1 \
        $entry $EXTRA +period_ns=$PERIOD_NS > "$log" 2>&1
      echo "$(echo "$(date +%s.%N) - $start" | bc)" > "$log.seconds"
    ) &
    running=$((running + 1))
    if [ "$running" -ge "$JOBS" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
  wait
  for entry in "${PLUSARGS[@]}"; do
    name=$(run_name "$entry")
    log=$OUT/${EVENT_SIMULATOR}_$name.log
    if judge "$log"; then
      result=pass
      PASSED=$((PASSED + 1))
    else
      result=FAIL
      FAILED=$((FAILED + 1))
    fi
    printf '%-9s %-28s %-4s %6.1f s  %s\n' "$EVENT_SIMULATOR" "$name" "$result" "$(cat "$log.seconds")" \
      "$(grep -E '^FIGURE' "$log" | tr '\n' ' ')"
  done
fi

echo "$PASSED passed, $FAILED failed"
[ "$FAILED" -eq 0 ]
