# ----------------------------------------------------------------------------
# simulators.sh  Simulator command lines for the bench scripts
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Event-driven simulator
# ----------------------------------------------------------------------------
EVENT_SIMULATOR=poppy

# event_simulate SECONDS FILE_LIST TOP SEED [PLUSARGS ...]
event_simulate() {
  local seconds=$1 file_list=$2 top=$3 seed=$4
  shift 4
  timeout "$seconds" poppy sim --timescale 1ns/1ps -f "$file_list" --top "$top" --seed "$seed" "$@"
}
