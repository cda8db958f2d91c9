# ----------------------------------------------------------------------------
# ds_mapper_eco.toml  Sign-off configuration of the ds_mapper ECO
# ----------------------------------------------------------------------------
include = "signoff/ds_mapper_eco.limits.toml"
design  = "eco/design.json"

# Every tool's time-out is multiplied by three, as for release 1.1, whose rtl
# check ran out of time beside other jobs without it (run r25).
patience = 3

[files]
synth = "build/eco/synth/ds_mapper.v"
def   = "build/eco/final/ds_mapper.def"
gds   = "build/eco/final/ds_mapper.gds"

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
scheme = "reset"
from   = ["u_clock_reset.u_sync_apb.u_second", "u_clock_reset.u_sync_div4.u_second"]
reason = "each side of the APB handshake sees the other side's reset through a synchronizer, so that it can start from the other side's state"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.request", "u_apb_regs.acknowledge"]
reason = "four-phase request and acknowledge between pclk and clk_div4"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.held_addr", "u_apb_regs.held_wdata", "u_apb_regs.held_write"]
reason = "held on the pclk side while the request is up, taken on the clk_div4 side after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.response_data", "u_apb_regs.response_error"]
reason = "held on the clk_div4 side while the acknowledge is up, taken on the pclk side after the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The ECO starts from the routed layout of release 1.1. Each cell that it
# removes and each register and clock buffer that it adds is listed as the
# check prints it.
[frozen]
start  = "build/final/ds_mapper.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # registers that the parked lengths add
    "u_scheduler.u_context.context_entry[*][29]$_DFFE_PP_",
    "u_scheduler.u_context.context_entry[*][30]$_DFFE_PP_",
    "u_scheduler.u_context.context_entry[*][31]$_DFFE_PP_",
    "u_scheduler.u_context.context_entry[*][32]$_DFFE_PP_",
    "u_scheduler.u_context.context_entry[*][33]$_DFFE_PP_",
    "u_scheduler.u_context.context_entry[*][34]$_DFFE_PP_",
    "u_scheduler.u_context.context_entry[*][35]$_DFFE_PP_",
    "u_scheduler.u_context.context_entry[*][36]$_DFFE_PP_",
    "u_scheduler.u_context.context_entry[*][37]$_DFFE_PP_",
    "u_scheduler.u_context.context_entry[*][38]$_DFFE_PP_",
    "u_scheduler.u_context.context_entry[*][39]$_DFFE_PP_",
    "u_scheduler.u_context.context_entry[*][40]$_DFFE_PP_",
    "u_scheduler.cur_context[29]$_DFFE_PP_",
    "u_scheduler.cur_context[30]$_DFFE_PP_",
    "u_scheduler.cur_context[31]$_DFFE_PP_",
    "u_scheduler.cur_context[32]$_DFFE_PP_",
    "u_scheduler.cur_context[33]$_DFFE_PP_",
    "u_scheduler.cur_context[34]$_DFFE_PP_",
    "u_scheduler.cur_context[35]$_DFFE_PP_",
    "u_scheduler.cur_context[36]$_DFFE_PP_",
    "u_scheduler.cur_context[37]$_DFFE_PP_",
    "u_scheduler.cur_context[38]$_DFFE_PP_",
    "u_scheduler.cur_context[39]$_DFFE_PP_",
    "u_scheduler.cur_context[40]$_DFF_P_",
    "u_scheduler.next_context[29]$_DFFE_PP_",
    "u_scheduler.next_context[30]$_DFFE_PP_",
    "u_scheduler.next_context[31]$_DFFE_PP_",
    "u_scheduler.next_context[32]$_DFFE_PP_",
    "u_scheduler.next_context[33]$_DFFE_PP_",
    "u_scheduler.next_context[34]$_DFFE_PP_",
    "u_scheduler.next_context[35]$_DFFE_PP_",
    "u_scheduler.next_context[36]$_DFFE_PP_",
    "u_scheduler.next_context[37]$_DFFE_PP_",
    "u_scheduler.next_context[38]$_DFFE_PP_",
    "u_scheduler.next_context[39]$_DFFE_PP_",
    "u_scheduler.next_context[40]$_DFFE_PP_",
    "u_scheduler.view_parked[*]$_DFF_P_",
    # leaf and branch buffers of the added registers' own tree, which hangs
    # on the net of the start tree's root buffer
    "eco_clock_leaf_*",
    "eco_clock_branch_*",
    # gates of the old cones that no longer drive anything
    "_40663_", "_41717_", "_41739_", "_41751_", "_41767_", "_41816_",
    "_41826_", "_41827_", "_41838_", "_41839_", "_41842_", "_41843_",
    "_41865_", "_41881_", "_41882_", "_41883_", "_41887_", "_41888_",
    "_41910_", "_41911_", "_41912_", "_41932_", "_41933_", "_41934_",
    "_41938_", "_41939_", "_41940_", "_41941_", "_41942_", "_41943_",
    "_41944_", "_41945_", "_41947_", "_41948_", "_41949_", "_41950_",
    "_41956_", "_41960_", "_41961_", "_41965_", "_41966_", "_41969_",
    "_41972_", "_41973_", "_41974_", "_41975_", "_41976_", "_41977_",
    "_41980_", "_41981_", "_41982_", "_41983_", "_41984_", "_41986_",
    "_41987_", "_41988_", "_41991_", "_41993_", "_41995_", "_41997_",
    "_41998_", "_42001_", "_42002_", "_42003_", "_42004_", "_42005_",
    "_42010_", "_42011_", "_42012_", "_42013_", "_42014_", "_42020_",
    "_42021_", "_42023_", "_42024_", "_42025_", "_42026_", "_42027_",
    "_42716_", "_42717_", "_42718_", "_42721_", "_42722_", "_42723_",
    "_42725_", "_42726_", "_42727_", "_42729_", "_42730_", "_42731_",
    "_42732_", "_42733_", "_42734_", "_42735_", "_44326_", "_52319_",
    "_52320_", "_52340_", "_52342_", "_52359_", "_52372_", "_52373_",
    "_52375_", "_52376_", "_52378_", "_52379_", "_52390_", "_52392_",
    "_52394_", "_52395_", "_52396_", "_52397_", "_52398_", "_52399_",
    "_52400_", "_52411_", "_52412_", "_52413_", "_52414_", "_52415_",
    "_52416_", "_52417_", "_52418_", "_52419_", "_52420_", "_52421_",
    "_52442_", "_52443_", "_52444_", "_52445_", "_52446_", "_52447_",
    "_52448_", "_52449_", "_52470_", "_52471_", "_52472_", "_52473_",
    "_52474_", "_52475_", "_52476_", "_52477_", "_52478_", "_52479_",
    "_52480_", "_52481_", "_52482_", "_52483_", "_52484_", "_52485_",
    "_52486_", "_52487_", "_52488_", "_52489_", "_52490_", "_52491_",
    "_52492_", "_52493_", "_52494_", "_52495_", "_52496_", "_52497_",
    "_52498_", "_60876_", "_60877_", "_60878_", "_60879_", "_60880_",
    "_60881_", "_60882_", "_60883_", "_60884_", "_61407_", "_61408_",
    "_61409_", "_61410_", "_61411_", "_61412_", "_61413_", "_61414_",
    "_61415_", "_61416_", "_61417_", "_64957_", "_64958_", "_64959_",
    "_64960_", "_64989_", "_64991_", "_64993_", "_64995_", "_64997_",
    "_64999_", "_65001_", "_65002_", "_65003_", "_65004_", "_65005_",
    "_65006_", "_65007_", "_65008_", "_65021_", "_65022_", "_65042_",
    "_65045_", "_65046_", "_65047_", "_65048_", "_65049_", "_65325_",
    "_65326_", "_65327_", "_65391_", "_65429_", "_65430_", "_65431_",
    "_65563_", "_65564_", "_65568_", "hold4894", "hold4905", "hold4959",
    "hold4965", "hold5094", "hold5469", "hold5474", "load_slew3453",
    "load_slew3454", "load_slew3455", "load_slew3466", "load_slew3468",
    "load_slew3469", "load_slew3470", "rebuffer778", "rebuffer2441",
    "remap4333", "remap4496", "remap4499", "remap4502", "remap4503",
    "remap4504", "remap4505", "remap4506", "remap4507"
]
reason = "the scheduler's parked lengths add registers, which get leaf buffers of their own under new branch buffers on the root net of their clock, so that no start leaf takes more sinks and no start driver is resized, and the gates of the changed cones that drive nothing are removed"
