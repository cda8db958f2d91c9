# ----------------------------------------------------------------------------
# check_simulation.sh  Simulator command lines for the netlist checks
# ----------------------------------------------------------------------------
source "$(dirname "${BASH_SOURCE[0]}")/simulators.sh"

# ----------------------------------------------------------------------------
# Command lines
# ----------------------------------------------------------------------------
CHECK_THREADS=${CHECK_THREADS:-4}

# rtl_simulate SECONDS FILE_LIST TOP SEED [PLUSARGS ...]
rtl_simulate() {
  event_simulate "$@" --threads "$CHECK_THREADS"
}

# The kit models' specify blocks are switched off, so a netlist runs from X
# with zero delays.
# netlist_simulate SECONDS FILE_LIST TOP SEED [PLUSARGS ...]
netlist_simulate() {
  event_simulate "$@" -nospecify --threads "$CHECK_THREADS"
}
