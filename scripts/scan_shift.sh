#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh  Scan chain shift simulation of a layout netlist
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."
[ $# -ge 3 ] || { echo "usage: scripts/scan_shift.sh NETLIST CHAINS OUT_DIR [SEED]"; exit 2; }
source tools/check_simulation.sh
source scripts/netlist_files.sh

netlist=$1
chains=$2
out=$3
seed=${4:-1}
timeout_seconds=1800

fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chains" ]  || fail "no chain list $chains"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The layout build may rewrite its outputs during the run, so both inputs are
# copied first and checked against each other.
mkdir -p "$out"
cp "$chains" "$out/chains.txt"
copy_netlist "$netlist" "$out/ds_mapper.v"
write_netlist_list "$out/files.f" "$out/ds_mapper.v" tests/scan/scan_shift_tb.sv || fail "file list not written"

lengths=()
total=0
while read -r chain length _; do
  case "$chain" in '#'*|'') continue ;; esac
  [[ "$chain" =~ ^[0-9]+$ && "$length" =~ ^[0-9]+$ ]] || fail "unreadable line in $chains: $chain $length"
  lengths[chain]=$length
  total=$((total + length))
done < "$out/chains.txt"
for chain in 0 1 2 3 4 5 6 7; do
  [ -n "${lengths[chain]:-}" ] || fail "$chains has no chain $chain"
done
[ ${#lengths[@]} -eq 8 ] || fail "$chains lists ${#lengths[@]} chains, not 8"

flops=$(grep -cE '^ *SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' "$out/ds_mapper.v")
[ "$flops" -eq "$total" ] || fail "the netlist has $flops scan flops, the chains $total"

plusargs=()
for chain in "${!lengths[@]}"; do
  plusargs+=("+length$chain=${lengths[chain]}")
done

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
echo "netlist $netlist, $flops scan flops, seed $seed"
start=$(date +%s)
netlist_simulate "$timeout_seconds" "$out/files.f" scan_shift_tb "$seed" "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

sed -n '/^ *chain /,/^shift cycles/p' "$out/sim.log"
echo "simulation $seconds s, exit $status, log $out/sim.log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
verdict=$(grep -E '^(PASS|FAIL) scan shift' "$out/sim.log")
if [ -z "$verdict" ]; then
  tail -5 "$out/sim.log"
  fail "simulation exit $status without a verdict"
fi
echo "$verdict"
[ "$status" -eq 0 ] && [[ "$verdict" == PASS* ]]
