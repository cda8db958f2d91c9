# ----------------------------------------------------------------------------
# ds_mapper_synth.sdc  Constraints of synthesis
# ----------------------------------------------------------------------------
# The functional constraints, but for two changes that let synthesis turn the
# register enables into clock gates (Specification, section 2.4):
# - clk_div2 and clk_div4 are not declared, so the clock gates of the dividers
#   pass clk_core and every register counts as clocked by it. Synthesis gates
#   only enables whose terms come from registers of the gated registers' own
#   clock, and the output queue's write enable comes from a clk_div2 register.
#   Paths inside and between the divided clocks get one core period, tighter
#   than in layout and sign-off.
# - scan_mode and scan_en have input delays beside their case analysis.
#   Synthesis gates no enable with a term from an input without delay, and
#   scan_mode is a term of every synchronous reset.
# Keep the rest in step with the functional constraints.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period    941.176
set div2_period    1882.353
set div4_period    3764.706
set apb_period     10000.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk     -period $apb_period  [get_ports pclk]

set_clock_uncertainty -setup 30  [get_clocks clk_core]
set_clock_uncertainty -hold  8   [get_clocks clk_core]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold  8   [get_clocks pclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan is off in functional mode: the clock muxes pass clk_core and pclk.
set_case_analysis 0 [get_ports scan_mode]
# The flops take their functional data input.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so they carry a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# East interface (clk_core)
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk_core]
set east_budget  [expr {0.65 * $core_period}]
set east_inputs  [get_ports {fec_take fec_frame_sync}]
set east_outputs [get_ports {fec_data[*] fec_word_type[*]}]

set_input_delay  {*}$outside -max $east_budget $east_inputs
set_input_delay  {*}$outside -min 0            $east_inputs
set_output_delay {*}$outside -max $east_budget $east_outputs
set_output_delay {*}$outside -min 0            $east_outputs

# ----------------------------------------------------------------------------
# West interface (clk_core)
# ----------------------------------------------------------------------------
set west_budget  424
set west_inputs  [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tdest[*] s_axis_tlast s_axis_tvalid}]
set west_outputs [get_ports {s_axis_tready credit_valid credit_dest[*] credit_frame}]

set_input_delay  {*}$outside -max $west_budget $west_inputs
set_input_delay  {*}$outside -min 0            $west_inputs
set_output_delay {*}$outside -max $west_budget $west_outputs
set_output_delay {*}$outside -min 0            $west_outputs

# ----------------------------------------------------------------------------
# APB interface (pclk)
# ----------------------------------------------------------------------------
set apb_outside  [at_mean_arrival pclk]
set apb_budget   5000
set apb_inputs   [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs  [get_ports {prdata[*] pready pslverr}]

set_input_delay  {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay  {*}$apb_outside -min 0           $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0           $apb_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n is asynchronous and enters through a reset synchronizer: its release
# is bounded by one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# No hold check on the asynchronous rst_n.
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous and enters through a reset synchronizer: its release
# is bounded by one pclk period.
set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn]
# No hold check on the asynchronous presetn.
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The scan ports are quiet in functional mode. scan_in is launched by clk_core
# so that the chain heads count as timed.
set_input_delay {*}$outside 0 [get_ports {scan_in[*]}]
# scan_in is bounded as an asynchronous input, one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {scan_in[*]}]
# No hold check on the quiet scan_in.
set_false_path -hold -from [get_ports {scan_in[*]}]
# scan_out is bounded as an asynchronous output, one core period.
set_max_delay -ignore_clock_latency $core_period -to [get_ports {scan_out[*]}]
# No hold check on the quiet scan_out.
set_false_path -hold -to [get_ports {scan_out[*]}]
# scan_mode and scan_en are timed from clk_core too (see the head).
set_input_delay {*}$outside 0 [get_ports {scan_mode scan_en}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# pclk is asynchronous to the core clocks. Bits cross between pclk and
# clk_div4 in two ways: the request and acknowledge through two-stage
# synchronizers, whose first stage is the endpoint, and the held address,
# write data and write flag (to clk_div4) and the response data and error (to
# pclk) as qualified data. Qualified data is launched with or before its
# qualifier and held until the receiving side has taken it, which it does
# only after the qualifier has passed that side's synchronizer. Each direction
# is bounded by one clk_div4 period, shorter than that synchronizer's delay,
# so the data has settled when it is taken. Here clk_div4 runs as clk_core.
set_max_delay -ignore_clock_latency $div4_period -from [get_clocks pclk] -to [get_clocks clk_core]
# No hold check into clk_div4: the synchronizers resolve, and the qualified
# data is held.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# The clk_div4 to pclk direction, bounded the same way.
set_max_delay -ignore_clock_latency $div4_period -from [get_clocks clk_core] -to [get_clocks pclk]
# No hold check into pclk, for the same reasons.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
