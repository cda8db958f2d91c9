#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# bench_seeds.sh  Every bench run of the design list at many seeds
# ----------------------------------------------------------------------------
# Usage: scripts/bench_seeds.sh SEEDS OUT [LOG]
# Without LOG every run of the design list is run at seeds 1 to SEEDS and
# its output kept in OUT/runs.log. Every run must pass, and each run of the
# list must be judged at each seed.
set -u
cd "$(dirname "$0")/.."
seeds=$1
out=$2
log=${3:-}

if [ -z "$log" ]; then
  mkdir -p "$out"
  log=$out/runs.log
  scripts/run_bench.sh --verilator-only --design --seeds "$seeds" --out "$out" > "$log" 2>&1
fi
test -s "$log" || { echo "FAIL bench-seeds: no output in $log"; exit 1; }

# Runs expected: one line per entry of the design list and seed
entries=$(python3 -c 'import json; print(len((json.load(open("design.json")).get("bench") or {}).get("plusargs") or []))') ||
  { echo "FAIL bench-seeds: design.json unread"; exit 1; }
expected=$((entries * seeds))

awk -v seeds="$seeds" -v expected="$expected" '
  /^verilator build failed/ { print "FAIL bench-seeds: " $0; bad = 1 }
  $1 == "verilator" && $2 ~ /^test=/ {
    runs++
    if ($3 == "FAIL") { print "FAIL bench-seeds: " $2 " fails"; bad = 1; failed++ }
    else if ($3 != "pass") { print "FAIL bench-seeds: unread result of " $2 ": " $3; bad = 1 }
    if ($2 in seen) { print "FAIL bench-seeds: " $2 " judged twice"; bad = 1 }
    seen[$2] = 1
  }
  END {
    if (runs != expected) { printf "FAIL bench-seeds: %d runs judged, %d expected\n", runs, expected; bad = 1 }
    if (bad) printf "FAIL bench-seeds: %d of %d runs at seeds 1 to %d failed\n", failed, runs, seeds
    else printf "PASS bench-seeds: %d runs at seeds 1 to %d, all passed\n", runs, seeds
    exit bad
  }' "$log"
