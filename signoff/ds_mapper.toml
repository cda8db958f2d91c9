# ----------------------------------------------------------------------------
# ds_mapper.toml  Sign-off configuration of the ds_mapper block
# ----------------------------------------------------------------------------
include = "signoff/ds_mapper.limits.toml"
design  = "design.json"

# Every tool's time-out is multiplied by three. In a whole run beside other
# jobs, the rtl check's proof ran out of time and left 8935 of 27885 compare
# points, the map pages' address inputs among them, to its random runs; alone
# on the same layout it proved all of them (run r25).
patience = 3

[files]
synth = "build/synth/ds_mapper.v"
def   = "build/final/ds_mapper.def"
gds   = "build/final/ds_mapper.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ds_mapper_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ds_mapper_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in after the floorplan"

# ----------------------------------------------------------------------------
# Shift mode port budgets
# ----------------------------------------------------------------------------
# In shift every port is timed against scan_clk at half its period.
[[timing.port]]
name      = ["fec_*", "s_axis_*", "credit_*", "paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr", "scan_in*", "scan_out*", "scan_en"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]"]
reason = "word addresses ignore the byte bits, and map entry bits 30 to 22 are reserved and not stored"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clock_reset.u_sync_phase.u_first", "u_clock_reset.u_sync_phase.u_second"]
reason = "block reset, asserted asynchronously and released through the phase synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_clock_reset.u_sync_apb.u_first", "u_clock_reset.u_sync_apb.u_second"]
reason = "APB reset, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.request", "u_apb_regs.acknowledge"]
reason = "four-phase request and acknowledge between pclk and clk_div4"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.reset_notice", "u_apb_regs.notice_seen", "u_apb_regs.requests_open"]
reason = "reset notice of the clk_div4 side and its echo from pclk in a four-phase exchange, and the flag that opens requests after the echo has fallen; each level stays until the other side has answered it, so a reset pulse of any width is seen on both sides"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.rejoin_request", "u_apb_regs.rejoin_acknowledge"]
reason = "four-phase rejoin after presetn between pclk and clk_div4"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.held_addr", "u_apb_regs.held_wdata", "u_apb_regs.held_write"]
reason = "held on the pclk side from one raise of the request to the next, which waits for the acknowledge, or for the rejoin after presetn, and taken on the clk_div4 side after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.response_data", "u_apb_regs.response_error"]
reason = "held on the clk_div4 side while the acknowledge is up, taken on the pclk side after the synchronized acknowledge"
