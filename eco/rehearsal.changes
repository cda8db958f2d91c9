# ----------------------------------------------------------------------------
# rehearsal.changes  Metal revision 0xF and a spare STATUS bit
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Metal revision 0x0 to 0xF
# ----------------------------------------------------------------------------
tie  u_apb_regs.gen_metal_revision\[0\].u_tie.u_tie_lo  u_apb_regs.gen_metal_revision\[0\].u_tie.u_tie_hi
tie  u_apb_regs.gen_metal_revision\[1\].u_tie.u_tie_lo  u_apb_regs.gen_metal_revision\[1\].u_tie.u_tie_hi
tie  u_apb_regs.gen_metal_revision\[2\].u_tie.u_tie_lo  u_apb_regs.gen_metal_revision\[2\].u_tie.u_tie_hi
tie  u_apb_regs.gen_metal_revision\[3\].u_tie.u_tie_lo  u_apb_regs.gen_metal_revision\[3\].u_tie.u_tie_hi

# ----------------------------------------------------------------------------
# Spare flop copies frame_words[0]
# ----------------------------------------------------------------------------
# Every register has only an inverting output, so each literal below is the
# complement of its register and the gates are chosen for that.
net      status_flop_d
connect  spare_apb.u_nor2_0   A    u_apb_regs.frame_words\[0\]$_DFFE_PP_/QN
connect  spare_apb.u_nor2_0   B    u_apb_regs.frame_words\[0\]$_DFFE_PP_/QN
connect  spare_apb.u_nor2_0   Y    status_flop_d
connect  spare_apb.u_flop_a   D    status_flop_d

# ----------------------------------------------------------------------------
# Read of word 0x003
# ----------------------------------------------------------------------------
# command_addr[11:2] == 3
net      status_addr_32
connect  spare_u21.u_nor2_0   A    u_apb_regs.command_addr\[2\]$_DFFE_PP_/QN
connect  spare_u21.u_nor2_0   B    u_apb_regs.command_addr\[3\]$_DFFE_PP_/QN
connect  spare_u21.u_nor2_0   Y    status_addr_32

net      status_addr_54_n
connect  spare_apb.u_nand2_2  A    u_apb_regs.command_addr\[4\]$_DFFE_PP_/QN
connect  spare_apb.u_nand2_2  B    u_apb_regs.command_addr\[5\]$_DFFE_PP_/QN
connect  spare_apb.u_nand2_2  Y    status_addr_54_n

net      status_addr_76_n
connect  spare_u21.u_nand2_0  A    u_apb_regs.command_addr\[6\]$_DFFE_PP_/QN
connect  spare_u21.u_nand2_0  B    u_apb_regs.command_addr\[7\]$_DFFE_PP_/QN
connect  spare_u21.u_nand2_0  Y    status_addr_76_n

net      status_addr_98_n
connect  spare_u21.u_nand2_1  A    u_apb_regs.command_addr\[8\]$_DFFE_PP_/QN
connect  spare_u21.u_nand2_1  B    u_apb_regs.command_addr\[9\]$_DFFE_PP_/QN
connect  spare_u21.u_nand2_1  Y    status_addr_98_n

net      status_addr_ba_n
connect  spare_u21.u_nand2_2  A    u_apb_regs.command_addr\[10\]$_DFFE_PP_/QN
connect  spare_u21.u_nand2_2  B    u_apb_regs.command_addr\[11\]$_DFFE_PP_/QN
connect  spare_u21.u_nand2_2  Y    status_addr_ba_n

net      status_addr_high_a
connect  spare_u21.u_nor2_1   A    status_addr_54_n
connect  spare_u21.u_nor2_1   B    status_addr_76_n
connect  spare_u21.u_nor2_1   Y    status_addr_high_a

net      status_addr_high_b
connect  spare_u21.u_nor2_2   A    status_addr_98_n
connect  spare_u21.u_nor2_2   B    status_addr_ba_n
connect  spare_u21.u_nor2_2   Y    status_addr_high_b

# A read that completes this cycle: valid, no map read, not a write, and the
# clk_div4 reset released (the synchronizer's inverting output)
net      status_flop_valid
connect  spare_apb.u_nor2_1   A    u_apb_regs.command_valid$_DFFE_PP_/QN
connect  spare_apb.u_nor2_1   B    spare_apb.u_flop_a/QN
connect  spare_apb.u_nor2_1   Y    status_flop_valid

net      status_idle_n
connect  spare_apb.u_nand2_0  A    u_apb_regs.map_reading$_DFFE_PP_/QN
connect  spare_apb.u_nand2_0  B    u_apb_regs.command_write$_DFFE_PP_/QN
connect  spare_apb.u_nand2_0  Y    status_idle_n

net      status_released_n
connect  spare_apb.u_nand2_1  A    u_clock_reset.u_sync_div4.u_second/QN
connect  spare_apb.u_nand2_1  B    status_addr_32
connect  spare_apb.u_nand2_1  Y    status_released_n

net      status_ready
connect  spare_apb.u_nor2_2   A    status_idle_n
connect  spare_apb.u_nor2_2   B    status_released_n
connect  spare_apb.u_nor2_2   Y    status_ready

net      status_ready_bit
connect  spare_apb.u_and2_0   A    status_ready
connect  spare_apb.u_and2_0   B    status_flop_valid
connect  spare_apb.u_and2_0   Y    status_ready_bit

# ----------------------------------------------------------------------------
# Bit 3 of the response
# ----------------------------------------------------------------------------
# The response register's own next value passes through both B inputs.
net      status_response_d
connect  spare_apb.u_ao32_0   A1   status_addr_high_a
connect  spare_apb.u_ao32_0   A2   status_addr_high_b
connect  spare_apb.u_ao32_0   A3   status_ready_bit
connect  spare_apb.u_ao32_0   B1   u_apb_regs.response_data\[3\]$_DFFE_PP_/D
connect  spare_apb.u_ao32_0   B2   u_apb_regs.response_data\[3\]$_DFFE_PP_/D
connect  spare_apb.u_ao32_0   Y    status_response_d
connect  u_apb_regs.response_data\[3\]$_DFFE_PP_  D  status_response_d
