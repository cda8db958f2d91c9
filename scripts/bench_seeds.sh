#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# bench_seeds.sh  Bench runs at many seeds against the listed misses
# ----------------------------------------------------------------------------
# Usage: scripts/bench_seeds.sh SEEDS MISSES OUT [LOG]
# Without LOG every run of the design list is run at seeds 1 to SEEDS and
# its output kept in OUT/runs.log. A run may fail only at a seed that MISSES
# lists, and every listed run must still fail, so that a mended miss leaves
# the list.
set -u
cd "$(dirname "$0")/.."
seeds=$1
misses=$2
out=$3
log=${4:-}

test -r "$misses" || { echo "FAIL bench-seeds: no list of misses $misses"; exit 1; }
if [ -z "$log" ]; then
  mkdir -p "$out"
  log=$out/runs.log
  scripts/run_bench.sh --verilator-only --design --seeds "$seeds" --out "$out" > "$log" 2>&1
fi
test -s "$log" || { echo "FAIL bench-seeds: no output in $log"; exit 1; }

awk -F'\t' -v seeds="$seeds" '
  FNR == NR {
    if ($0 ~ /^#/ || $0 ~ /^[[:space:]]*$/) next
    if (NF != 3 || $2 !~ /^[0-9]+$/) { print "FAIL bench-seeds: unread line in the list: " $0; bad = 1; next }
    listed["test=" $1 ",seed=" $2] = $3
    next
  }
  /^verilator build failed/ { print "FAIL bench-seeds: " $0; bad = 1 }
  $1 == "verilator" && $2 ~ /^test=/ {
    runs++
    if ($3 == "FAIL" && !($2 in listed)) { print "FAIL bench-seeds: " $2 " fails and is not listed"; bad = 1 }
    if ($3 == "pass" && ($2 in listed)) { print "FAIL bench-seeds: " $2 " passes, remove it from the list"; bad = 1 }
    if ($3 == "FAIL" && ($2 in listed)) { print "listed miss: " $2 ": " listed[$2]; missed++ }
    seen[$2] = 1
  }
  END {
    for (name in listed) if (!(name in seen)) { print "FAIL bench-seeds: listed " name " did not run"; bad = 1 }
    if (runs == 0) { print "FAIL bench-seeds: no run judged"; bad = 1 }
    if (!bad) printf "PASS bench-seeds: %d runs at seeds 1 to %d, %d of them listed misses\n", runs, seeds, missed
    exit bad
  }' FS='\t' "$misses" FS=' ' "$log"
