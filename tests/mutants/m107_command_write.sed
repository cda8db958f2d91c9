# ----------------------------------------------------------------------------
# m107_command_write.sed  Write bit of the command inverted at a take
# ----------------------------------------------------------------------------
# Applied to apb_regs.sv with sed -z. The bench catches it, so the proof must
# find a difference.
s/      command_write <= held_write;/      command_write <= ~held_write;/
