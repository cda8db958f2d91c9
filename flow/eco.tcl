# ----------------------------------------------------------------------------
# eco.tcl  Timing fixes on the routed database
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
read_stage route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads
file mkdir [file join $build_dir eco]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Sign-off's own SPEF is taken where it is given (ECO_SPEF_DIR holding
# slow.spef and fast.spef), so the fixes aim at the slack that sign-off reads.
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    foreach corner {slow fast} {
        dict set spef_files $corner [file join $::env(ECO_SPEF_DIR) $corner.spef]
    }
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef [stage_file eco before.spef]
    foreach corner {slow fast} {
        dict set spef_files $corner [stage_file eco before.spef]
    }
}
set read_wires {
    dict for {corner spef} $spef_files {
        read_spef -corner $corner $spef
    }
}
eval $read_wires
read_constraints_on_wires $read_wires
require_clock_arrivals eco scan_clk
report_checks -path_delay max -corner slow -group_path_count 1 -format end > [stage_file eco before.rpt]
report_checks -path_delay min -corner fast -group_path_count 1 -format end >> [stage_file eco before.rpt]

# ----------------------------------------------------------------------------
# Cells before the edits
# ----------------------------------------------------------------------------
# Each cell's master and place are recorded, so that the nets of changed cells
# can be found afterwards.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Slew and load are repaired first on the extracted wires. A hold buffer that
# the route stage put on a long net to two memories' write data drove it at
# 0.36 ns at SS, over the 0.32 ns limit, which the global route estimate had
# not shown.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# The repair sees shift mode alone. fec_take and fec_frame_sync meet hold there
# by about 13 ps, under what the repair keeps in hand, and padding them swapped
# a port buffer for a delay cell: 50 ps of setup in function. Their cells and
# nets up to the east registers are kept as they are while hold is repaired.
set east_input_objects {}
foreach port {fec_take fec_frame_sync} {
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend east_input_objects $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} continue
            lappend east_input_objects $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
}
foreach object $east_input_objects { $object setDoNotTouch 1 }
repair_timing -hold -hold_margin $eco_hold_margin
foreach object $east_input_objects { $object setDoNotTouch 0 }

# Cells that kept their master are locked, so that legalization moves only new
# and resized cells.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------
# A net whose pins were added, resized or moved loses its wires and is routed
# again from its new guide.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------
filler_placement $fill_masters
global_connect
check_placement -verbose -report_file_name [stage_file eco placement.rpt]

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc           [stage_file eco drc.rpt] \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -or_seed              $route_seed \
    -verbose              1

set antenna_count [check_antennas -report_file [stage_file eco antenna.rpt]]
puts "eco: $antenna_count antenna violations"

write_stage eco
write_def [stage_file eco $design.def]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [stage_file eco $design.spef]
foreach corner {slow fast} {
    read_spef -corner $corner [stage_file eco $design.spef]
}
set report [stage_file eco timing.rpt]
report_checks -path_delay max -corner slow -group_path_count 1 -format end > $report
report_checks -path_delay min -corner fast -group_path_count 1 -format end >> $report
report_tns -max >> $report
report_tns -min >> $report
