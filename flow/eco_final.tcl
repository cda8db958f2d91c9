# ----------------------------------------------------------------------------
# eco_final.tcl  Sign-off views of the functional change
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
read_stage eco_route
set_propagated_clock [all_clocks]
file mkdir [file join $build_dir final]

# ----------------------------------------------------------------------------
# Database and netlist
# ----------------------------------------------------------------------------
# The DEF is written ahead of extraction, which drops the router's patches.
write_stage final
write_def     [stage_file final $design.def]
write_verilog [stage_file final $design.v]

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
set lef_files [list \
    $lef_dir/asap7_tech_1x_201209.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/$queue_master.lef \
    $lef_dir/$small_master.lef]
set cell_gds [list \
    $platform/gds/asap7sc7p5t_28_R_220121a.gds \
    $platform/gds/asap7sc7p5t_28_L_220121a.gds]

exec klayout -zz \
    -rd def_file=[file normalize [stage_file final $design.def]] \
    -rd gds_file=[file normalize [stage_file final $design.gds]] \
    -rd tech_file=$platform/KLayout/asap7.lyt \
    -rd lef_files=[join $lef_files " "] \
    -rd cell_gds=[join $cell_gds " "] \
    -rd pin_datatype=$gds_pin_datatype \
    -r [file join $flow_dir .. scripts def_to_gds.py] >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [stage_file final $design.spef]
foreach corner {slow fast} {
    read_spef -corner $corner [stage_file final $design.spef]
}

set report [stage_file final timing.rpt]
report_checks -path_delay max -corner slow -group_path_count 1 -format end > $report
report_checks -path_delay min -corner fast -group_path_count 1 -format end >> $report
report_tns -max >> $report
report_tns -min >> $report
report_design_area >> $report
