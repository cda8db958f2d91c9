# ----------------------------------------------------------------------------
# m92_command_address.sed  Command address loaded in every cycle but a take
# ----------------------------------------------------------------------------
# Applied to apb_regs.sv with sed -z. Data and write bit still load at a take.
s/    if (take) begin\n      command_addr  <= held_addr;\n\(      command_wdata <= held_wdata;\n      command_write <= held_write;\n    end\n\)/    if (!take) begin\n      command_addr  <= held_addr;\n    end\n    if (take) begin\n\1/
