#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# mutant_proof.sh  Scheduler against a mutated copy, with Yosys and ABC
# ----------------------------------------------------------------------------
# Usage: scripts/mutant_proof.sh scheduler RTL_FILE SED_FILE OUT_DIR
# Exit 0 proved equal, 1 a difference, 2 no answer or a step that did not run.
set -u
cd "$(dirname "$0")/.."
[ $# -eq 4 ] || { echo "usage: scripts/mutant_proof.sh scheduler RTL_FILE SED_FILE OUT_DIR"; exit 2; }
scope=$1
changed_file=$2
sed_file=$3
out=$4
limit_seconds=${PROOF_LIMIT:-1800}
export TMPDIR=/tmp

fail() {
    echo "FAIL mutant proof: $*"
    exit 2
}
for command in yosys yosys-abc sed cmp; do
    command -v "$command" >/dev/null 2>&1 || fail "$command is not on the path"
done

# The scheduler runs on its one clock inside the reset wrapper, from a start
# of zeros.
case "$scope" in
    scheduler)
        top=scheduler_reset_hold
        units=(tests/mutants/scheduler_reset_hold.sv rtl/scheduler_context.sv rtl/scheduler.sv)
        ;;
    *) fail "unknown scope $scope" ;;
esac
[[ " ${units[*]} " == *" $changed_file "* ]] || fail "$changed_file is outside the $scope scope"
rm -rf "$out"
mkdir -p "$out"
copy="$out/$(basename "$changed_file")"
sed -z -f "$sed_file" "$changed_file" > "$copy" || fail "sed did not run $sed_file"
! cmp -s "$changed_file" "$copy" || fail "$sed_file changed nothing in $changed_file"

# Both designs from a start of zeros, memories as registers, x and undriven
# bits at 0 alike on both sides
write_aiger() {
    local name=$1
    shift
    cat > "$out/$name.ys" <<YOSYS
read_slang --top $top $*
hierarchy -top $top
proc; flatten; chformal -remove; delete t:\$print; opt_clean
memory -nomap; memory_map; opt -fast
async2sync; dffunmap
techmap; opt -fast
setundef -undriven -zero
setundef -zero
setundef -init -zero
dffunmap; simplemap; opt_clean
aigmap
write_aiger -zinit $out/$name.aig
YOSYS
    yosys -q -l "$out/$name.log" "$out/$name.ys" > /dev/null 2>&1 || \
        { tail -5 "$out/$name.log"; fail "Yosys did not write $name.aig"; }
}

mutant_units=()
for unit in "${units[@]}"; do
    if [ "$unit" = "$changed_file" ]; then mutant_units+=("$copy"); else mutant_units+=("$unit"); fi
done
write_aiger rtl "${units[@]}"
write_aiger mutant "${mutant_units[@]}"

# dsec proves or refutes. Where it ends without either, a bounded search on
# the miter of the two can still find an output that differs. ABC writes its
# reduced miter into the current folder.
cd "$out"
timeout "$limit_seconds" yosys-abc -c "dsec -v rtl.aig mutant.aig" > abc.log 2>&1
status=$?
grep -E '^Networks are' abc.log
grep -q '^Networks are equivalent' abc.log && exit 0
grep -q '^Networks are NOT EQUIVALENT' abc.log && exit 1

# The search stops itself at the budget, so its log is written out in full.
timeout $((limit_seconds + 120)) yosys-abc -c "miter rtl.aig mutant.aig; bmc3 -F 200 -T $limit_seconds; write_cex -n cex.txt" > bmc.log 2>&1
if grep -qE 'was asserted in frame [0-9]+' bmc.log; then
    grep -E 'was asserted in frame' bmc.log
    exit 1
fi
grep -E 'No output asserted|Reached timeout|frames' bmc.log | tail -2
fail "no answer (dsec exit $status, logs $out/abc.log and $out/bmc.log)"
