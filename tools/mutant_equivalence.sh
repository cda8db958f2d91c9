#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# mutant_equivalence.sh  One unit against its mutated copy, from reset
# ----------------------------------------------------------------------------
# Usage: tools/mutant_equivalence.sh scheduler|apb_regs RTL_FILE SED_FILE WORK_DIR
set -uo pipefail

scope=${1:-}
[ $# -eq 4 ] || { echo "usage: tools/mutant_equivalence.sh scheduler|apb_regs RTL_FILE SED_FILE WORK_DIR"; exit 5; }
changed_file=$2
sed_file=$3
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${THREADS:-4}
budget_seconds=${EQUIV_BUDGET:-900}

fail() {
    echo "FAIL mutant equivalence: $*"
    exit 5
}
for command in gatesyn eqcheck sed cmp; do
    command -v "$command" >/dev/null 2>&1 || fail "$command is not on the path"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# ----------------------------------------------------------------------------
# Scope
# ----------------------------------------------------------------------------
# The scheduler runs inside the reset wrapper, so its reset pulses last two
# cycles at least, as the block's reset synchronizer gives them. The APB
# registers see every clock and reset as a free input, and their map pins
# count only with their valid, as the map pages read them.
case "$scope" in
    scheduler)
        top=scheduler_reset_hold
        units=(tests/mutants/scheduler_reset_hold.sv rtl/scheduler_context.sv rtl/scheduler.sv)
        clocks="['clk']"
        reset="{rst_in: 1}"
        ;;
    apb_regs)
        top=apb_regs_seen
        units=(tests/mutants/apb_regs_seen.sv rtl/cells/cell_sync.sv rtl/cells/cell_tie_bit.sv rtl/apb_regs.sv)
        clocks="['pclk', 'clk_div4', 'clk_core', 'clk_div2']"
        reset="{rst_apb: 1, rst_div4: 1, rst_core: 1, rst_div2: 1}"
        ;;
    *) fail "unknown scope $scope" ;;
esac

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved work folder with the inputs one below.
mkdir -p "$4"
work=$(realpath "$4")
rm -rf "$work/inputs" "$work/sources" "$work"/*.log "$work/job.yaml" "$work/report.json" "$work/trace.vcd"
mkdir -p "$work/inputs" "$work/sources/rtl"
cd "$root"

# ----------------------------------------------------------------------------
# Mutated copy
# ----------------------------------------------------------------------------
[ -f "$changed_file" ] || fail "no $changed_file"
[ -f "$sed_file" ] || fail "no $sed_file"
golden_sources=()
mutant_sources=()
for unit in "${units[@]}"; do
    golden_sources+=("$root/$unit")
    if [ "$unit" = "$changed_file" ]; then
        copy="$work/sources/rtl/$(basename "$unit")"
        sed -z -f "$sed_file" "$unit" > "$copy" || fail "sed did not run $sed_file"
        ! cmp -s "$unit" "$copy" || fail "$sed_file changed nothing in $unit"
        mutant_sources+=("$copy")
    else
        mutant_sources+=("$root/$unit")
    fi
done
[[ " ${units[*]} " == *" $changed_file "* ]] || fail "$changed_file is outside the $scope scope"
diff "$changed_file" "$copy" > "$work/sources/mutant.diff"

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
# Reference and mutant netlist
# ----------------------------------------------------------------------------
# The reference is the unit of rtl/, and the mutant is synthesized with every
# register kept by name and polarity, its stages guiding the proof.
gatesyn ref --top "$top" "${library_flags[@]}" --ignore-assertions \
    -o "$work/inputs/reference.v" --findings "$work/inputs/reference.findings" \
    "${golden_sources[@]}" > "$work/reference.log" 2>&1 || \
    { tail -20 "$work/reference.log"; fail "no reference written"; }

{
    for library in "${libraries[@]}"; do
        echo "read_liberty $library"
    done
    echo "set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}"
    echo "read_rtl -top $top ${mutant_sources[*]}"
    echo "set_register_policy keep"
    echo "set_keep_registers"
    echo "set_design_rules -same_polarity"
    echo "set_thread_count $threads"
    echo "synthesize -stages $work/stages"
    echo "write_netlist -flat $work/inputs/mutant.v"
} > "$work/synth.tcl"
gatesyn "$work/synth.tcl" > "$work/synth.log" 2>&1 || \
    { tail -20 "$work/synth.log"; fail "the mutant was not synthesized"; }
[ -s "$work/inputs/mutant.v" ] || fail "the mutant netlist is empty"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
# Both sides start from a reset held for 8 cycles of every clock, and every
# output is compared in every cycle after it. An x of the reference (a read
# past the end of queue_entry) may take any value.
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/mutant.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: $clocks
control_rule: off
reset: $reset
reset_cycles: 8
unset_registers: chosen_after_reset
hints: ['$work/stages']
budget_wall_s: $budget_seconds
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'trace.vcd'
EOF

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
cd "$work"
start=$(date +%s)
eqcheck --config job.yaml > run.log 2>&1
status=$?
echo "exit $status after $(( $(date +%s) - start )) s" > status.txt
grep -E 'Verdict' run.log | sed 's/.*\] //' | sort -u || tail -5 run.log
if [ "$status" -eq 1 ] && [ -s trace.vcd ]; then
    python3 "$root/tools/trace_table.py" trace.vcd golden > trace.txt || echo "no table of trace.vcd"
fi
exit $status
