# ----------------------------------------------------------------------------
# shift_gate_blocked.sdc  scan_clk stopped at one inferred clock gate
# ----------------------------------------------------------------------------
# Appended to a copy of the shift constraints.
set_disable_timing -from CLK -to GCLK [get_cells {clockgate$_1}]
