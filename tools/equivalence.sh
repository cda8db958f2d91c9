#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equivalence.sh  Netlist of ds_mapper proved against the RTL
# ----------------------------------------------------------------------------
# Usage: tools/equivalence.sh FILE_LIST NETLIST STAGES_DIR WORK_DIR
set -euo pipefail

# A step that fails before the proof must not look like a proven difference.
trap 'exit 5' ERR

file_list=$1
netlist=$2
stages=$(realpath "$3")
top=ds_mapper
threads=${THREADS:-4}
budget_seconds=${EQUIV_BUDGET:-900}

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved work folder with the inputs one below.
mkdir -p "$4"
work=$(realpath "$4")
rm -rf "$work/inputs" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/inputs"
[ -f "$stages/hints.lec" ] || { echo "equivalence: no synthesis stages in $stages"; exit 5; }

# With clock gating, synthesis also builds the same netlist without gates
# (ungated/, beside the stages). The proof then goes in two steps: the RTL
# against that netlist, guided by its stages, and that netlist against the
# given one register by register, with each clock gate read as the enable of
# its flops. In one step the checker found no relation between the registers
# within 1,500 s.
ungated=$(dirname "$stages")/ungated
gated=0
if grep -q '^# the job needs clock_gates: as_enables' "$stages/hints.lec"; then
  gated=1
  [ -f "$ungated/ds_mapper.v" ] && [ -f "$ungated/stages/hints.lec" ] || \
    { echo "equivalence: gated netlist, but no ungated netlist and stages in $ungated"; exit 5; }
  stages="$ungated/stages"
fi
rm -f "$work/run2.log" "$work/job2.yaml" "$work/report2.json" "$work/eqcheck2.log"

# Where synthesis used its views, the stages hold the reset synchronizers as
# black boxes (tools/views); a copy of the stages gets their cells. Hints only
# guide the search, so the copy can't make a difference pass.
rm -rf "$work/stages"
cp -r "$stages" "$work/stages"
for stage in "$work"/stages/*.v; do
  if grep -q '^ *cell_sync_reset ' "$stage"; then
    cat "$(dirname "$0")/views/cell_sync_reset.v" >> "$stage"
  fi
done
stages="$work/stages"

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
libraries+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeram7_256x32.lib")

# ----------------------------------------------------------------------------
# Reference and netlist copy
# ----------------------------------------------------------------------------
# The RTL ties scan_out low and the stitched chains drive it, so the port
# leaves both sides. scan_en is held low below, which keeps the chains out of
# every other output.
library_flags=()
for library in "${libraries[@]}"; do
  library_flags+=(--lib "$library")
done
gatesyn ref --top "$top" "${library_flags[@]}" --remove-port scan_out \
  -o "$work/inputs/reference.v" --findings "$work/inputs/reference.findings" \
  -f "$file_list" > "$work/reference.log" 2>&1 \
  || { tail -20 "$work/reference.log"; exit 4; }

if [ "$gated" = 1 ]; then
  python3 "$(dirname "$0")/remove_ports.py" "$ungated/ds_mapper.v" "$work/inputs/netlist.v" \
    --top "$top" --port scan_out
  python3 "$(dirname "$0")/remove_ports.py" "$netlist" "$work/inputs/gated.v" \
    --top "$top" --port scan_out
else
  python3 "$(dirname "$0")/remove_ports.py" "$netlist" "$work/inputs/netlist.v" \
    --top "$top" --port scan_out
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
# The RTL reads past the end of two arrays (u_dequeue.finish_dest and
# u_scheduler.queue_entry), where it gives x. Those points are left open unless
# an x of the reference may take any value, so golden_x is dont_care.
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk_core', 'pclk', 'scan_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
reset: {rst_n: 0, presetn: 0}
reset_cycles: 8
unset_registers: chosen_after_reset
ignored_cells: ['TAPCELL_ASAP7_75t_R']
hints: ['$stages']
budget_wall_s: $budget_seconds
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# The second step compares two netlists with paired registers, so no x of the
# RTL is in it, and the reset and power-up settings of the first are not
# needed.
cat > "$work/job2.yaml" <<JOB
input_paths:
  - ['inputs/netlist.v']
  - ['inputs/gated.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
registers: paired
clock: ['clk_core', 'pclk', 'scan_clk']
control_rule: off
clock_gates: as_enables
constants: {scan_en: 0, scan_mode: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R']
budget_wall_s: $budget_seconds
threads: $threads
report_json: 'report2.json'
log_file: 'eqcheck2.log'
JOB

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
if [ "$gated" = 1 ]; then
  echo "step 1, the RTL against the ungated netlist:"
  grep -E 'Verdict' run.log || tail -5 run.log
  [ "$status" -eq 0 ] || exit $status
  eqcheck --config job2.yaml > run2.log 2>&1 || status=$?
  echo "step 2, the ungated against the given netlist:"
  grep -E 'Verdict' run2.log || tail -5 run2.log
else
  grep -E 'Verdict' run.log || tail -5 run.log
fi
exit $status
