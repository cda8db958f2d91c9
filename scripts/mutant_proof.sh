#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# mutant_proof.sh  Sequential equivalence of the scheduler and a context copy
# ----------------------------------------------------------------------------
# Compares the scheduler, with the reset pulses that the block gives it (two
# cycles at least), against the same scheduler with one context entry changed
# by tests/cases/context_priority.py. Both are read with Yosys, flattened and
# written as AIGER from a start of zeros; every output is compared in every
# cycle.
#   write_first  ABC's dsec must prove the two equal (exit 0)
#   any_dest     ABC's bmc3 must find an output that differs (exit 1)
# Exit 2 means no answer, or a step that did not run.
set -u
cd "$(dirname "$0")/.."

[ $# -eq 2 ] || { echo "usage: scripts/mutant_proof.sh write_first|any_dest OUT_DIR"; exit 2; }
change=$1
out=$2
export TMPDIR=/tmp

fail() {
    echo "FAIL mutant proof: $*"
    exit 2
}

case "$change" in
    write_first|any_dest) ;;
    *) fail "unknown change $change" ;;
esac
for command in yosys yosys-abc python3; do
    command -v "$command" >/dev/null 2>&1 || fail "$command is not on the path"
done

mkdir -p "$out"
python3 tests/cases/context_priority.py "$change" rtl/files.f "$out/$change" > "$out/copy.log" 2>&1 || \
    { cat "$out/copy.log"; fail "the $change copy was not written"; }

# $1 name, $2 scheduler context unit
write_aiger() {
    cat > "$out/$1.ys" <<YOSYS
read_slang --top scheduler_reset_hold tests/formal/scheduler_reset_hold.sv rtl/scheduler.sv $2
hierarchy -top scheduler_reset_hold
proc; flatten; chformal -remove; delete t:\$print; opt_clean
memory -nomap; memory_map; opt -fast
async2sync; dffunmap
techmap; opt -fast
setundef -undriven -zero
setundef -zero
setundef -init -zero
dffunmap; simplemap; opt_clean
aigmap
write_aiger -zinit $out/$1.aig
YOSYS
    yosys -q -l "$out/$1.log" "$out/$1.ys" > /dev/null 2>&1 || { tail -5 "$out/$1.log"; fail "Yosys did not write $1.aig"; }
}

write_aiger rtl rtl/scheduler_context.sv
write_aiger "$change" "$out/$change/scheduler_context.sv"

if [ "$change" = write_first ]; then
    timeout 1800 yosys-abc -c "dsec -v $out/rtl.aig $out/$change.aig" > "$out/abc.log" 2>&1
    status=$?
    grep -E '^Networks are' "$out/abc.log"
    if grep -q '^Networks are equivalent' "$out/abc.log"; then
        echo "PASS mutant proof: the scheduler with context entry 10's write ahead of its reset is equal to the RTL"
        exit 0
    fi
    if grep -q '^Networks are NOT EQUIVALENT' "$out/abc.log"; then
        echo "FAIL mutant proof: the $change copy differs from the RTL"
        exit 1
    fi
    fail "no answer for $change (abc exit $status, log $out/abc.log)"
else
    timeout 1800 yosys-abc -c "miter $out/rtl.aig $out/$change.aig; bmc3 -F 60 -T 1500" > "$out/abc.log" 2>&1
    status=$?
    if grep -qE 'was asserted in frame [0-9]+' "$out/abc.log"; then
        grep -E 'was asserted in frame' "$out/abc.log"
        echo "FAIL mutant proof: the $change copy differs from the RTL"
        exit 1
    fi
    fail "no difference found for $change (abc exit $status, log $out/abc.log)"
fi
