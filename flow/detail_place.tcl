# ----------------------------------------------------------------------------
# detail_place.tcl  Repair, legal placement and timing at placement
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] load.tcl]

read_stage scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# scan_en is held by case analysis in functional mode, so its tree is built
# only with -case_ports.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
file mkdir [file join $build_dir detail_place]
check_placement -verbose -report_file_name [stage_file detail_place placement.rpt]
estimate_parasitics -placement

set report [stage_file detail_place timing.rpt]
report_checks -path_delay max -corner slow -group_path_count 1 -format end > $report
report_checks -path_delay min -corner fast -group_path_count 1 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} >> $report
report_design_area >> $report

write_stage detail_place
write_def [stage_file detail_place $design.def]
write_verilog [stage_file detail_place $design.v]
