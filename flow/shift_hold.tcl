# ----------------------------------------------------------------------------
# shift_hold.tcl  Hold repair in scan shift after the clock trees
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] load.tcl]

# This stage reads the shift constraints. In shift scan_clk clocks the pclk
# and core trees alike, so paths that are asynchronous in function, such as
# the APB requests into the clk_div4 synchronizers and prdata at its ports,
# get a hold check that functional repair never sees.
set ::clock_tree_built 1
read_stage cts
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads
file mkdir [file join $build_dir shift_hold]

estimate_parasitics -placement
read_constraints_on_wires { estimate_parasitics -placement }
require_clock_arrivals shift_hold scan_clk
report_checks -path_delay min -corner fast -group_path_count 1 -format end > [stage_file shift_hold timing.rpt]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect

check_placement -verbose -report_file_name [stage_file shift_hold placement.rpt]
estimate_parasitics -placement
report_checks -path_delay min -corner fast -group_path_count 1 -format end >> [stage_file shift_hold timing.rpt]
report_checks -path_delay max -corner slow -group_path_count 1 -format end >> [stage_file shift_hold timing.rpt]

write_stage shift_hold
