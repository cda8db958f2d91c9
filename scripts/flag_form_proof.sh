#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# flag_form_proof.sh  The scheduler's packed flag vectors against release 1.0
# ----------------------------------------------------------------------------
# Release 1.1 declares the one-bit flag arrays that a function takes whole as
# packed vectors (lookahead_valid, lookahead_aborted, bypass_valid, view_ok),
# where release 1.0 declared them as unpacked arrays. This script proves the
# scheduler of the work tree equal to that of the release 1.0 commit, register
# by register and net by net, with element i of each release 1.0 array paired
# to bit i of the vector that replaces it.
#
# Yosys reads a one-bit unpacked array [N] as an N-bit vector whose bit N-1-i
# holds element i. So the new design's vector is renamed and a net of the old
# name is joined to it in reverse, bit N-1-i to bit i; equiv_make then pairs
# the two designs by name, and equiv_simple and equiv_induct prove the pairs.
#   paired   every element with its bit: every point must be proved (exit 0)
#   swapped  elements 0 and 1 of lookahead_aborted paired with bits 1 and 0:
#            points must stay unproven (exit 1)
#   by_name  bit k with bit k, as a reader that keeps one bit order would pair
#            them: points must stay unproven (exit 1)
# Exit 2 means no answer, or a step that did not run.
set -u
cd "$(dirname "$0")/.."

RELEASE=a94e1b8   # release 1.0
FLAGS="lookahead_valid:6 lookahead_aborted:6 bypass_valid:2 view_ok:2"

[ $# -eq 2 ] || { echo "usage: scripts/flag_form_proof.sh paired|swapped|by_name OUT_DIR"; exit 2; }
pairing=$1
out=$2
export TMPDIR=/tmp

fail() {
    echo "FAIL flag form proof: $*"
    exit 2
}

case "$pairing" in
    paired|swapped|by_name) ;;
    *) fail "unknown pairing $pairing" ;;
esac
for command in yosys git sed; do
    command -v "$command" >/dev/null 2>&1 || fail "$command is not on the path"
done

rm -rf "$out"
mkdir -p "$out"

# The two schedulers, renamed so that both stand in one design
git show "$RELEASE:rtl/scheduler.sv" > "$out/release.sv" 2>"$out/git.log" || \
    fail "the release 1.0 commit $RELEASE is not in this repository's history"
git show "$RELEASE:rtl/scheduler_context.sv" > "$out/release_context.sv" 2>>"$out/git.log" || \
    fail "the release 1.0 context unit is not in this repository's history"
cmp -s "$out/release_context.sv" rtl/scheduler_context.sv || \
    fail "the scheduler context unit changed since release 1.0; compare it as well"
sed 's/^module scheduler #(/module sched_release #(/' "$out/release.sv" > "$out/gold.sv"
sed 's/^module scheduler #(/module sched_new #(/' rtl/scheduler.sv > "$out/gate.sv"
grep -q '^module sched_release #(' "$out/gold.sv" || fail "release scheduler not renamed"
grep -q '^module sched_new #(' "$out/gate.sv" || fail "new scheduler not renamed"

# Joins of the new design's vectors to nets named as in the release reading
joins=""
for entry in $FLAGS; do
    name=${entry%%:*}
    width=${entry##*:}
    joins+="rename $name ${name}_packed"$'\n'
    joins+="add -wire $name $width"$'\n'
    for ((k = 0; k < width; k++)); do
        case "$pairing" in
            by_name) bit=$k ;;
            *)       bit=$((width - 1 - k)) ;;
        esac
        if [ "$pairing" = swapped ] && [ "$name" = lookahead_aborted ]; then
            # element 0 sits at bit 5 and element 1 at bit 4 of the release reading
            case $k in
                5) bit=1 ;;
                4) bit=0 ;;
            esac
        fi
        joins+="connect -set $name[$k] ${name}_packed[$bit]"$'\n'
    done
done

# Each flag must be a net of both designs, or the pairing names nothing
asserts=""
for entry in $FLAGS; do
    name=${entry%%:*}
    asserts+="select -assert-count 1 sched_release/w:$name"$'\n'
    asserts+="select -assert-count 1 sched_new/w:$name"$'\n'
done

cat > "$out/proof.ys" <<YOSYS
read_slang --top sched_release $out/gold.sv rtl/scheduler_context.sv
hierarchy -top sched_release
proc; flatten; opt_clean; memory -nomap; memory_map; opt -fast
async2sync
dffunmap
design -stash gold
read_slang --top sched_new $out/gate.sv rtl/scheduler_context.sv
hierarchy -top sched_new
proc; flatten; opt_clean; memory -nomap; memory_map; opt -fast
async2sync
dffunmap
cd sched_new
$joins
cd ..
design -stash gate
design -copy-from gold -as sched_release sched_release
design -copy-from gate -as sched_new sched_new
$asserts
equiv_make sched_release sched_new equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status
YOSYS

timeout 1800 yosys -l "$out/proof.log" "$out/proof.ys" > /dev/null 2>&1
status=$?
[ -s "$out/proof.log" ] || fail "Yosys wrote no log (exit $status)"

summary=$(grep -E '^Found [0-9]+ \$equiv cells in equiv:' "$out/proof.log" | tail -1)
[ -n "$summary" ] || fail "no equiv_status summary (Yosys exit $status, log $out/proof.log)"
total=$(sed -n 's/^Found \([0-9]*\) \$equiv cells in equiv:.*/\1/p' <<< "$summary")
proved=$(grep -E '^ *Of those cells [0-9]+ are proven and [0-9]+ are unproven' "$out/proof.log" | tail -1)
[ -n "$proved" ] || fail "no count of proven cells (log $out/proof.log)"
echo "$summary $proved"

if [ "$status" -eq 0 ] && grep -qE "Of those cells $total are proven and 0 are unproven" <<< "$proved"; then
    echo "PASS flag form proof ($pairing): the scheduler equals release 1.0's, $total of $total points proved"
    exit 0
fi
if grep -qE 'are unproven' <<< "$proved" && ! grep -qE ' 0 are unproven' <<< "$proved"; then
    grep -E '^ *Unproven \$equiv' "$out/proof.log" | head -12
    echo "FAIL flag form proof ($pairing): points unproven"
    exit 1
fi
fail "no answer (Yosys exit $status, log $out/proof.log)"
