# ----------------------------------------------------------------------------
# handoff_bad_port.sdc  Output delay on a port the block lacks
# ----------------------------------------------------------------------------
# Appended to a copy of the hand-off functional SDC.
set_output_delay 400 -clock [get_clocks {clk_core}] [get_ports {fec_parity}]
