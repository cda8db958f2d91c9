#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# fill_long_seeds.sh  fill_long idle words at many seeds against a release
# ----------------------------------------------------------------------------
# Usage: scripts/fill_long_seeds.sh SEEDS RTL REFERENCE OUT
# RTL is a folder laid out like rtl/ (files.f at its top) or a commit, and
# REFERENCE a commit. Both are run in Verilator at NUM_DEST 48 and 64.
set -u
cd "$(dirname "$0")/.."
seeds=$1
rtl=$2
reference=$3
out=$4
frames=9
failures=0

fail() {
  echo "FAIL fill-long-seeds: $*"
  failures=$((failures + 1))
}

# RTL copies
rm -rf "$out"
mkdir -p "$out"
take_rtl() {
  local source=$1 side=$2
  mkdir -p "$out/$side"
  if [ -d "$source" ]; then
    cp -r "$source" "$out/$side/rtl"
  elif git rev-parse -q --verify "$source^{commit}" > /dev/null; then
    git archive "$source" rtl | tar -x -C "$out/$side"
  fi
  test -f "$out/$side/rtl/files.f" ||
    { echo "FAIL fill-long-seeds: $source is neither a folder with files.f nor a commit with rtl/files.f"; exit 1; }
}
take_rtl "$rtl" test
take_rtl "$reference" reference

# File lists at NUM_DEST 64 and 48
# The bench passes no parameter to the block, so the 48-destination build
# takes a copy of the top with that default, as make bench-dest48 does.
for side in test reference; do
  root=$(cd "$out/$side" && pwd)
  sed -e 's/^\(  parameter int NUM_DEST = \)64$/\148/' "$root/rtl/ds_mapper.sv" > "$root/ds_mapper48.sv"
  grep -q '^  parameter int NUM_DEST = 48$' "$root/ds_mapper48.sv" ||
    { echo "FAIL fill-long-seeds: no NUM_DEST default of 64 in the $side RTL's ds_mapper.sv"; exit 1; }
  { echo "-f tb/models/models.f"; sed "s#^rtl/#$root/rtl/#" "$root/rtl/files.f";
    echo tb/ds_mapper_model.sv; echo tb/ds_mapper_tb.sv; } > "$root/bench64.f"
  { echo "-GNUM_DEST=48"; echo "-f tb/models/models.f";
    grep -v '^rtl/ds_mapper.sv$' "$root/rtl/files.f" | sed "s#^rtl/#$root/rtl/#"; echo "$root/ds_mapper48.sv";
    echo tb/ds_mapper_model.sv; echo tb/ds_mapper_tb.sv; } > "$root/bench48.f"
done

# Four builds side by side
# Each build runs its seeds one after the other, so four builds of one
# thread each keep to four jobs.
for side in test reference; do
  for dest in 48 64; do
    scripts/run_bench.sh --verilator-only --design --jobs 1 --files "$out/$side/bench$dest.f" \
      --out "$out/$side/dest$dest" --seeds "$seeds" --plusargs "+long_frames=$frames" fill_long \
      > "$out/$side/dest$dest.log" 2>&1 &
  done
done
wait

# Figures of each run
# figure SIDE DEST SEED NAME prints the run's figure, or nothing if the run
# did not pass or the figure is not printed exactly once.
figure() {
  local log=$out/$1/dest$2/verilator_test=fill_long,seed=$3.log
  grep -qE "^verilator +test=fill_long,seed=$3 +pass " "$out/$1/dest$2.log" || return
  local values
  values=$(sed -n "s/^FIGURE $4 \([0-9][0-9]*\)\$/\1/p" "$log" 2>/dev/null)
  [ "$(echo "$values" | wc -w)" -eq 1 ] && echo "$values"
}

declare -A idle allocated
for side in test reference; do
  name=$rtl
  [ "$side" = reference ] && name=$reference
  for dest in 48 64; do
    if grep -q '^verilator build failed' "$out/$side/dest$dest.log"; then
      fail "NUM_DEST $dest: the build of $name failed, see $out/$side/dest$dest/verilator_build.log"
    fi
    for seed in $(seq 1 "$seeds"); do
      key=$side,$dest,$seed
      idle[$key]=$(figure "$side" "$dest" "$seed" fill_long_idle_words)
      allocated[$key]=$(figure "$side" "$dest" "$seed" fill_long_allocated_words)
      if ! grep -qE "^verilator +test=fill_long,seed=$seed +pass " "$out/$side/dest$dest.log"; then
        fail "NUM_DEST $dest seed $seed: the run on $name did not pass, see $out/$side/dest$dest/verilator_test=fill_long,seed=$seed.log"
      elif [ -z "${idle[$key]}" ] || [ -z "${allocated[$key]}" ] || [ "${allocated[$key]}" -eq 0 ]; then
        fail "NUM_DEST $dest seed $seed: no idle or allocated word count read from the run on $name"
        idle[$key]=""
        allocated[$key]=""
      fi
    done
  done
done

# NUM_DEST 48: no idle word on the RTL under test
for seed in $(seq 1 "$seeds"); do
  words=${idle[test,48,$seed]}
  if [ -n "$words" ] && [ "$words" -ne 0 ]; then
    fail "NUM_DEST 48 seed $seed: $words idle words inside allocations on $rtl, 0 allowed"
  fi
done

# NUM_DEST 64: no more idle words than the reference at each seed
# The map is drawn from the seed, so both RTLs should have the same
# allocated words. If they do not, the fill shares are compared instead.
for seed in $(seq 1 "$seeds"); do
  words=${idle[test,64,$seed]}
  reference_words=${idle[reference,64,$seed]}
  size=${allocated[test,64,$seed]}
  reference_size=${allocated[reference,64,$seed]}
  [ -n "$words" ] && [ -n "$reference_words" ] || continue
  if [ "$size" -eq "$reference_size" ]; then
    if [ "$words" -gt "$reference_words" ]; then
      fail "NUM_DEST 64 seed $seed: $words idle words on $rtl, more than $reference_words on $reference"
    fi
  else
    echo "NUM_DEST 64 seed $seed: $size allocated words on $rtl and $reference_size on $reference, fill compared"
    if [ $((words * reference_size)) -gt $((reference_words * size)) ]; then
      fail "NUM_DEST 64 seed $seed: fill $(awk -v i="$words" -v a="$size" 'BEGIN { printf "%.2f", 100 * (a - i) / a }') % on $rtl, below $(awk -v i="$reference_words" -v a="$reference_size" 'BEGIN { printf "%.2f", 100 * (a - i) / a }') % on $reference"
    fi
  fi
done

# Table by seed
{
  printf '%-5s %10s %10s %10s %10s %10s %10s %10s %10s\n' seed alloc48 idle48 alloc48 idle48 alloc64 idle64 alloc64 idle64
  printf '%-5s %21s %21s %21s %21s\n' "" "$reference" "$rtl" "$reference" "$rtl"
  for seed in $(seq 1 "$seeds"); do
    printf '%-5s' "$seed"
    for column in 48,reference 48,test 64,reference 64,test; do
      key=${column#*,},${column%,*},$seed
      printf ' %10s %10s' "${allocated[$key]:--}" "${idle[$key]:--}"
    done
    printf '\n'
  done
} > "$out/seeds.txt"

# Totals
for dest in 48 64; do
  for side in reference test; do
    name=$rtl
    [ "$side" = reference ] && name=$reference
    words=0
    size=0
    for seed in $(seq 1 "$seeds"); do
      words=$((words + ${idle[$side,$dest,$seed]:-0}))
      size=$((size + ${allocated[$side,$dest,$seed]:-0}))
    done
    awk -v d="$dest" -v n="$name" -v i="$words" -v a="$size" -v s="$seeds" 'BEGIN {
      printf "FIGURE fill_long_seeds NUM_DEST=%s rtl=%s seeds=%d idle_words=%d allocated_words=%d fill_pct=%s\n",
             d, n, s, i, a, (a > 0) ? sprintf("%.2f", 100 * (a - i) / a) : "none" }'
  done
done

if [ "$failures" -gt 0 ]; then
  echo "FAIL fill-long-seeds: $failures checks failed on $rtl against $reference at seeds 1 to $seeds, table in $out/seeds.txt"
  exit 1
fi
echo "PASS fill-long-seeds: $rtl at seeds 1 to $seeds, no idle word at NUM_DEST 48 and no more than $reference at NUM_DEST 64, table in $out/seeds.txt"
