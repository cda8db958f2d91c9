# ----------------------------------------------------------------------------
# rehearsal.changes  Metal revision 0xF and a spare STATUS bit
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Metal revision 0x0 to 0xF
# ----------------------------------------------------------------------------
# Each bit's net keeps its name (u_tie.tie_low) when it moves to the high tie,
# because synthesis merged metal_revision[i] into the low tie's net.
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
connect  spare_apb.u_inv_0    A    u_apb_regs.frame_words\[0\]$_DFFE_PP_/QN
connect  spare_apb.u_inv_0    Y    status_flop_d
connect  spare_apb.u_flop_a   D    status_flop_d

# ----------------------------------------------------------------------------
# Read of word 0x003
# ----------------------------------------------------------------------------
# command_addr[3:2] both set
net      status_addr_32
connect  spare_apb.u_nor2_0   A    u_apb_regs.command_addr\[2\]$_DFFE_PP_/QN
connect  spare_apb.u_nor2_0   B    u_apb_regs.command_addr\[3\]$_DFFE_PP_/QN
connect  spare_apb.u_nor2_0   Y    status_addr_32

# command_addr[11:4] all clear
net      status_addr_54_n
connect  spare_apb.u_nand2_0  A    u_apb_regs.command_addr\[4\]$_DFFE_PP_/QN
connect  spare_apb.u_nand2_0  B    u_apb_regs.command_addr\[5\]$_DFFE_PP_/QN
connect  spare_apb.u_nand2_0  Y    status_addr_54_n

net      status_addr_76_n
connect  spare_apb.u_nand2_1  A    u_apb_regs.command_addr\[6\]$_DFFE_PP_/QN
connect  spare_apb.u_nand2_1  B    u_apb_regs.command_addr\[7\]$_DFFE_PP_/QN
connect  spare_apb.u_nand2_1  Y    status_addr_76_n

net      status_addr_98_n
connect  spare_apb.u_nand2_2  A    u_apb_regs.command_addr\[8\]$_DFFE_PP_/QN
connect  spare_apb.u_nand2_2  B    u_apb_regs.command_addr\[9\]$_DFFE_PP_/QN
connect  spare_apb.u_nand2_2  Y    status_addr_98_n

# OAI22 with each input pair on one net is a NAND2
net      status_addr_ba_n
connect  spare_apb.u_oai22_0  A1   u_apb_regs.command_addr\[10\]$_DFFE_PP_/QN
connect  spare_apb.u_oai22_0  A2   u_apb_regs.command_addr\[10\]$_DFFE_PP_/QN
connect  spare_apb.u_oai22_0  B1   u_apb_regs.command_addr\[11\]$_DFFE_PP_/QN
connect  spare_apb.u_oai22_0  B2   u_apb_regs.command_addr\[11\]$_DFFE_PP_/QN
connect  spare_apb.u_oai22_0  Y    status_addr_ba_n

net      status_addr_low_zero
connect  spare_apb.u_nor2_2   A    status_addr_54_n
connect  spare_apb.u_nor2_2   B    status_addr_76_n
connect  spare_apb.u_nor2_2   Y    status_addr_low_zero

# AOI22 with each input pair on one net is a NOR2
net      status_addr_high_zero
connect  spare_apb.u_aoi22_0  A1   status_addr_98_n
connect  spare_apb.u_aoi22_0  A2   status_addr_98_n
connect  spare_apb.u_aoi22_0  B1   status_addr_ba_n
connect  spare_apb.u_aoi22_0  B2   status_addr_ba_n
connect  spare_apb.u_aoi22_0  Y    status_addr_high_zero

# ----------------------------------------------------------------------------
# Read that completes this cycle
# ----------------------------------------------------------------------------
# valid and the flop's value
net      status_valid_bit
connect  spare_apb.u_nor2_1   A    u_apb_regs.command_valid$_DFFE_PP_/QN
connect  spare_apb.u_nor2_1   B    spare_apb.u_flop_a/QN
connect  spare_apb.u_nor2_1   Y    status_valid_bit

# no map read and not a write; the AO21's B input stays on the group's low tie
net      status_idle
connect  spare_apb.u_ao21_0   A1   u_apb_regs.map_reading$_DFFE_PP_/QN
connect  spare_apb.u_ao21_0   A2   u_apb_regs.command_write$_DFFE_PP_/QN
connect  spare_apb.u_ao21_0   Y    status_idle

# clk_div4 reset released, which is the synchronizer's inverting output
net      status_ready
connect  spare_apb.u_oa21_0   A1   status_idle
connect  spare_apb.u_oa21_0   A2   status_idle
connect  spare_apb.u_oa21_0   B    u_clock_reset.u_sync_div4.u_second/QN
connect  spare_apb.u_oa21_0   Y    status_ready

net      status_word
connect  spare_apb.u_and2_0   A    status_addr_32
connect  spare_apb.u_and2_0   B    status_addr_low_zero
connect  spare_apb.u_and2_0   Y    status_word

net      status_word_valid
connect  spare_apb.u_and2_1   A    status_addr_high_zero
connect  spare_apb.u_and2_1   B    status_valid_bit
connect  spare_apb.u_and2_1   Y    status_word_valid

# ----------------------------------------------------------------------------
# Bit 3 of the response
# ----------------------------------------------------------------------------
# The response register's own next value passes through both B inputs.
net      status_response_d
connect  spare_apb.u_ao32_0   A1   status_word
connect  spare_apb.u_ao32_0   A2   status_word_valid
connect  spare_apb.u_ao32_0   A3   status_ready
connect  spare_apb.u_ao32_0   B1   u_apb_regs.response_data\[3\]$_DFFE_PP_/D
connect  spare_apb.u_ao32_0   B2   u_apb_regs.response_data\[3\]$_DFFE_PP_/D
connect  spare_apb.u_ao32_0   Y    status_response_d
connect  u_apb_regs.response_data\[3\]$_DFFE_PP_  D  status_response_d
