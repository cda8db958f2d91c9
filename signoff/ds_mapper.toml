# ----------------------------------------------------------------------------
# ds_mapper.toml  Sign-off configuration of the ds_mapper block
# ----------------------------------------------------------------------------
include = "signoff/ds_mapper.limits.toml"
design  = "design.json"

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
