#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_xcheck.sh  Four-state reset simulation of the RTL or a netlist
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."
[ $# -ge 3 ] || { echo "usage: scripts/reset_xcheck.sh rtl|netlist FILE_LIST|NETLIST OUT_DIR [SEED]"; exit 2; }
source tools/check_simulation.sh
source scripts/netlist_files.sh

kind=$1
design=$2
out=$3
seed=${4:-1}
timeout_seconds=1800

fail() {
  echo "FAIL reset xcheck: $*"
  exit 1
}

[ -f "$design" ] || fail "no $kind input $design"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------
case "$kind" in
  rtl)
    printf '%s\n' "-f tb/models/models.f" "-f $design" tests/reset/reset_xcheck_tb.sv > "$out/files.f"
    ;;
  netlist)
    copy_netlist "$design" "$out/ds_mapper.v"
    write_netlist_list "$out/files.f" "$out/ds_mapper.v" tests/reset/reset_xcheck_tb.sv || fail "file list not written"
    ;;
  *)
    fail "unknown input kind $kind, use rtl or netlist"
    ;;
esac

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
echo "$kind $design, seed $seed"
start=$(date +%s)
if [ "$kind" = rtl ]; then
  rtl_simulate "$timeout_seconds" "$out/files.f" reset_xcheck_tb "$seed" > "$out/sim.log" 2>&1
else
  netlist_simulate "$timeout_seconds" "$out/files.f" reset_xcheck_tb "$seed" > "$out/sim.log" 2>&1
fi
status=$?
seconds=$(( $(date +%s) - start ))

sed -n '/^ *output /,/^release at/p' "$out/sim.log"
echo "simulation $seconds s, exit $status, log $out/sim.log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
verdict=$(grep -E '^(PASS|FAIL) reset xcheck' "$out/sim.log")
if [ -z "$verdict" ]; then
  tail -5 "$out/sim.log"
  fail "simulation exit $status without a verdict"
fi
echo "$verdict"
[ "$status" -eq 0 ] && [[ "$verdict" == PASS* ]]
