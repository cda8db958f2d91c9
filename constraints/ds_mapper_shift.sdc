# ----------------------------------------------------------------------------
# ds_mapper_shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set scan_period  10000.0

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The clock muxes pass scan_clk to every register.
set_case_analysis 1 [get_ports scan_mode]
# The flops shift.
set_case_analysis 1 [get_ports scan_en]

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
# Scan ports (scan_clk)
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival scan_clk]
set scan_budget  [expr {0.5 * $scan_period}]

set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0            [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0            [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Functional ports (scan_clk)
# ----------------------------------------------------------------------------
# Functional ports stay quiet during shift; they get the scan budget so that no
# path through them is left unconstrained.
set data_inputs  [get_ports {fec_take fec_frame_sync s_axis_tdata[*] s_axis_tkeep[*] s_axis_tdest[*] s_axis_tlast s_axis_tvalid
                         psel penable pwrite paddr[*] pwdata[*]}]
set data_outputs [get_ports {fec_data[*] fec_word_type[*] s_axis_tready credit_* prdata[*] pready pslverr}]

set_input_delay  {*}$outside -max $scan_budget $data_inputs
set_input_delay  {*}$outside -min 0            $data_inputs
set_output_delay {*}$outside -max $scan_budget $data_outputs
set_output_delay {*}$outside -min 0            $data_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and presetn are asynchronous and enter through reset synchronizers:
# their release is bounded by one scan_clk period.
set_max_delay -ignore_clock_latency $scan_period -from [get_ports {rst_n presetn}]
# No hold check on the asynchronous resets.
set_false_path -hold -from [get_ports {rst_n presetn}]
