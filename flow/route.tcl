# ----------------------------------------------------------------------------
# route.tcl  Global route, repair, fill and detailed route
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
read_stage shift_hold
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads
file mkdir [file join $build_dir route]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# M2 and M3 carry the cell pins and the rails' vias, so they lose the most.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router fails only where a gcell edge has no free track left. Overflow of
# the adjusted capacity, with free tracks on every edge, passes it, so the stage
# sums that overflow itself and stops above route_overflow_limit.
set congestion_report [stage_file route congestion.rpt]

# The router writes the report only when some edge overflows. Each entry holds
# one excess in tracks (congestion:N), and they add up to the logged overflow.
# An entry that cannot be read fails the stage.
proc global_overflow {report} {
    if {![file exists $report]} { return 0 }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set entries [regexp -all {violation type:} $text]
    set overflow 0
    set counted 0
    foreach {-> excess} [regexp -all -inline {congestion:(\d+)} $text] {
        incr overflow $excess
        incr counted
    }
    if {$counted != $entries} {
        error "route: read $counted of $entries entries of $report"
    }
    return $overflow
}

proc check_overflow {report step} {
    set overflow [global_overflow $report]
    puts "route: $step global route overflow $overflow tracks, limit $::route_overflow_limit"
    if {$overflow > $::route_overflow_limit} {
        error "route: $step global route overflow $overflow tracks is over the limit of $::route_overflow_limit; see $report"
    }
}

file delete -force $congestion_report
global_route \
    -guide_file              [stage_file route $design.guide] \
    -congestion_report_file  $congestion_report \
    -verbose
check_overflow $congestion_report first

report_wire_length -summary -global_route > [stage_file route wire_global.rpt]

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
read_constraints_on_wires { estimate_parasitics -global_routing }
report_checks -path_delay max -corner slow -group_path_count 1 -format end > [stage_file route global_timing.rpt]
report_checks -path_delay min -corner fast -group_path_count 1 -format end >> [stage_file route global_timing.rpt]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
file delete -force $congestion_report
global_route -end_incremental
check_overflow $congestion_report incremental

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 1 -format end >> [stage_file route global_timing.rpt]
report_checks -path_delay min -corner fast -group_path_count 1 -format end >> [stage_file route global_timing.rpt]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
set antenna_count [check_antennas -report_file [stage_file route antenna_global.rpt]]
if {$antenna_count > 0} {
    repair_antennas -ratio_margin $antenna_margin
    check_placement
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill goes in before detailed routing, so that the router sees the decap
# cells' metal and no spacing fault is left between them and the wires.
filler_placement $fill_masters
global_connect
check_placement -verbose -report_file_name [stage_file route placement.rpt]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc           [stage_file route drc.rpt] \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -or_seed              $route_seed \
    -verbose              1

write_stage route
write_def [stage_file route $design.def]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_wire_length -summary -detailed_route > [stage_file route wire.rpt]
set antenna_count [check_antennas -report_file [stage_file route antenna.rpt]]
puts "route: $antenna_count antenna violations"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [stage_file route $design.spef]
foreach corner {slow fast} {
    read_spef -corner $corner [stage_file route $design.spef]
}

set report [stage_file route timing.rpt]
report_checks -path_delay max -corner slow -group_path_count 1 -format end > $report
report_checks -path_delay min -corner fast -group_path_count 1 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} >> $report
report_checks -path_delay min -corner fast -group_path_count 1 -fields {slew cap fanout} >> $report
report_tns -max >> $report
report_tns -min >> $report
report_design_area >> $report
