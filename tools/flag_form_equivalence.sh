#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# flag_form_equivalence.sh  Release 1.0 scheduler against the new scheduler
# ----------------------------------------------------------------------------
# Usage: tools/flag_form_equivalence.sh rtl|swapped WORK_DIR
#
# The reference is the scheduler RTL of release 1.0 (commit a94e1b8), written
# by gatesyn ref. The candidate is the work tree's scheduler, synthesized by
# gatesyn with every register kept by name and polarity. eqcheck proves them
# equal from reset in mode replace: every output in every cycle.
#   rtl      the work tree's scheduler: must be proved equal (exit 0)
#   swapped  a copy whose length lookup reads the aborted bit of the
#            neighbouring entry (i ^ 1): must be found different (exit 1)
# Exit 2 is no answer within the budget; 4 or 5 a step that could not run.
#
# eqcheck takes a netlist as candidate, not RTL, and with registers paired one
# to one it ends INCONCLUSIVE on the reference's unnamed registers (memories
# read as registers), so the register by register pairing of the flag vectors
# is proved with Yosys (scripts/flag_form_proof.sh).
set -uo pipefail

RELEASE=a94e1b8
case_name=${1:-}
case "$case_name" in
    rtl)     budget=${EQUIV_BUDGET:-600} ;;
    swapped) budget=${EQUIV_BUDGET:-300} ;;
    *) echo "usage: tools/flag_form_equivalence.sh rtl|swapped WORK_DIR"; exit 5 ;;
esac
[ $# -eq 2 ] || { echo "usage: tools/flag_form_equivalence.sh rtl|swapped WORK_DIR"; exit 5; }
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${THREADS:-4}

fail() {
    echo "FAIL flag form equivalence: $*"
    exit 5
}
for command in gatesyn eqcheck git sed; do
    command -v "$command" >/dev/null 2>&1 || fail "$command is not on the path"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved work folder with the inputs one below.
mkdir -p "$2"
work=$(realpath "$2")
rm -rf "$work/inputs" "$work/sources" "$work"/*.log "$work/job.yaml" "$work/report.json"
mkdir -p "$work/inputs" "$work/sources"
cd "$root"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
git show "$RELEASE:rtl/scheduler.sv" > "$work/sources/release.sv" 2> "$work/git.log" || \
    fail "the release 1.0 commit $RELEASE is not in this repository's history"
git show "$RELEASE:rtl/scheduler_context.sv" | cmp -s - rtl/scheduler_context.sv || \
    fail "the scheduler context unit changed since release 1.0; compare it as well"
sed 's/^module scheduler #(/module sched_release #(/' "$work/sources/release.sv" > "$work/sources/gold.sv"
sed 's/^module scheduler #(/module sched_new #(/' rtl/scheduler.sv > "$work/sources/gate.sv"
grep -q '^module sched_release #(' "$work/sources/gold.sv" || fail "release scheduler not renamed"
grep -q '^module sched_new #(' "$work/sources/gate.sv" || fail "new scheduler not renamed"
if [ "$case_name" = swapped ]; then
    sed -i 's/result\.aborted = entry_aborted\[i\];/result.aborted = entry_aborted[i ^ 1];/' "$work/sources/gate.sv"
    grep -q 'entry_aborted\[i ^ 1\]' "$work/sources/gate.sv" || fail "the swapped copy was not written"
fi

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
lib_dir=$(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM")
libraries=()
for vt in R L; do
    libraries+=("$lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
    libraries+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz")
    libraries+=("$lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz")
    libraries+=("$lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz")
    libraries+=("$lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz")
done
library_flags=()
for library in "${libraries[@]}"; do
    library_flags+=(--lib "$library")
done

# ----------------------------------------------------------------------------
# Reference and candidate
# ----------------------------------------------------------------------------
gatesyn ref --top sched_release "${library_flags[@]}" \
    -o "$work/inputs/reference.v" --findings "$work/inputs/reference.findings" \
    "$work/sources/gold.sv" rtl/scheduler_context.sv > "$work/reference.log" 2>&1 || \
    { tail -20 "$work/reference.log"; fail "no reference written"; }

{
    for library in "${libraries[@]}"; do
        echo "read_liberty $library"
    done
    echo "set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}"
    echo "read_rtl -top sched_new $work/sources/gate.sv $root/rtl/scheduler_context.sv"
    echo "set_register_policy keep"
    echo "set_keep_registers"
    echo "set_design_rules -same_polarity"
    echo "set_thread_count $threads"
    echo "synthesize"
    echo "write_verilog $work/inputs/netlist.v"
} > "$work/synth.tcl"
gatesyn "$work/synth.tcl" > "$work/synth.log" 2>&1 || \
    { tail -20 "$work/synth.log"; fail "the candidate was not synthesized"; }
[ -s "$work/inputs/netlist.v" ] || fail "the candidate netlist is empty"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
# The scheduler reads past the end of queue_entry, where the RTL gives x, so an
# x of the reference may take any value (golden_x: dont_care). rst is its
# synchronous reset, held for four cycles.
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: 'sched_release'
verilog_design2_top: 'sched_new'
liberty_files: [${quoted%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
reset: {rst: 1}
reset_cycles: 4
unset_registers: chosen_after_reset
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
eqcheck --config job.yaml > run.log 2>&1
status=$?
grep -E 'Verdict:' run.log | sed 's/.*\[eqcheck\] //' | cut -c1-200
case $status in
    0) echo "PASS flag form equivalence ($case_name): equal to release 1.0's scheduler from reset" ;;
    1) echo "FAIL flag form equivalence ($case_name): a difference from release 1.0's scheduler" ;;
    *) echo "FAIL flag form equivalence ($case_name): no answer (exit $status, log $work/run.log)" ;;
esac
exit $status
