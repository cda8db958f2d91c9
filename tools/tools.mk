# ----------------------------------------------------------------------------
# tools.mk  Tool command lines for synthesis and layout
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr

# ----------------------------------------------------------------------------
# Command lines
# ----------------------------------------------------------------------------
# $(call synthesize,FILE_LIST,SDC,OUT_DIR[,SETTINGS]): the settings may turn
# clock gating on; the cells of the synthesis views then go back into the
# netlist, and the same build without gates (OUT_DIR/ungated) is the middle
# step of the equivalence proof.
# The whole line is one group, so that a redirection of the call takes the
# synthesis log too.
synthesize    = { THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) && \
                { [ ! -f $(3)/views.v ] || { python3 tools/expand_views.py $(3)/views.v $(3)/ds_mapper.v && \
                  SYNTH_REFERENCE=1 THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3)/ungated $(4) \
                      > $(3)/ungated.log 2>&1 && \
                  python3 tools/expand_views.py $(3)/ungated/views.v $(3)/ungated/ds_mapper.v; }; }; }

# $(call synthesize_unit,FILE_LIST,TOP,PERIOD_PS,OUT_DIR): one unit alone
synthesize_unit = THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth_unit.tcl $(1) $(2) $(3) $(4)

# $(call layout,SCRIPT): runs an OpenROAD Tcl script and exits
layout        = $(LAYOUT_TOOL) -threads $(THREADS) -exit $(1)

# $(call equivalence,FILE_LIST,NETLIST,STAGES_DIR,WORK_DIR[,BUDGET_SECONDS]): exits 0 only on a proof
equivalence   = THREADS=$(THREADS) $(if $(5),EQUIV_BUDGET=$(5)) tools/equivalence.sh $(1) $(2) $(3) $(4)

# $(call mutant_equivalence,SCOPE,RTL_FILE,SED_FILE,WORK_DIR[,BUDGET_SECONDS]): one
# unit against its mutated copy, exits 0 only on a proof
mutant_equivalence = THREADS=$(THREADS) $(if $(5),EQUIV_BUDGET=$(5)) tools/mutant_equivalence.sh $(1) $(2) $(3) $(4)

# Exit status of a proven difference, as against no answer
equivalence_differs := 1

# ----------------------------------------------------------------------------
# Log gates
# ----------------------------------------------------------------------------
# A synthesis log with an unread constraint line fails the run.
synth_log_faults := SDC-002

# A read-back log with a constraint that matches nothing fails the hand-off:
# an object not found, or an exception left with an empty list.
timing_log_unmatched := not found|STA-0471

# The router writes no congestion report when nothing overflows, so the route
# stage's own count of the first global route is held against the router's
# final congestion table, which must be in the log.
# $(call route_overflow_agrees,LOG)
route_overflow_agrees = table=$$(awk '/Final congestion report/ { seen = 1 } seen && $$1 == "Total" { print $$NF; exit }' $(1)); \
    own=$$(awk '/^route: first global route overflow/ { print $$6; exit }' $(1)); \
    [ -n "$$table" ] && [ "$$table" = "$$own" ] || \
    { echo "FAIL route: first global route overflow '$$own' in the stage, '$$table' in the router's table of $(1)"; exit 1; }
