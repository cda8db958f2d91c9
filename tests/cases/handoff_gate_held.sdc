# ----------------------------------------------------------------------------
# handoff_gate_held.sdc  One inferred clock gate held open by its test enable
# ----------------------------------------------------------------------------
# Appended to a copy of the hand-off shift SDC.
set_case_analysis 1 [get_pins {clockgate$_1/SE}]
