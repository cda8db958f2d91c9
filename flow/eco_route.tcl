# ----------------------------------------------------------------------------
# eco_route.tcl  Routes of the nets the functional change touched
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] eco_config.tcl]
source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
read_stage eco_patch
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads
file mkdir [file join $build_dir eco_route]

set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------
# The patch stage lists every net whose pins changed; it took their wires off
# already. Any other signal net with pins and no wire is routed too.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set touched [dict create]
set handle [open [stage_file eco_patch touched_nets.txt]]
foreach name [split [read $handle] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
}
close $handle
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { dict set touched [$net getName] $net }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_route: [dict size $touched] nets routed again"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas on the global routes
# ----------------------------------------------------------------------------
set antenna_count [check_antennas -report_file [stage_file eco_route antenna_global.rpt]]
if {$antenna_count > 0} {
    repair_antennas -ratio_margin $antenna_margin
    check_placement
}

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------
# The router can stop on a pin without an access point (DRT-1231) on a net the
# change did not touch. Such a net loses its wires too and the route runs again.
proc route_again {round} {
    detailed_route \
        -output_drc           [stage_file eco_route drc_$round.rpt] \
        -bottom_routing_layer $::bottom_layer \
        -top_routing_layer    $::top_layer \
        -or_seed              $::route_seed \
        -verbose              1
}

filler_placement $fill_masters
global_connect
check_placement -verbose -report_file_name [stage_file eco_route placement.rpt]

set round 0
while {[catch { route_again $round } message]} {
    if {![string match *DRT-1231* $message] || $round >= $eco_route_rounds} {
        error "eco_route: detailed route failed: $message"
    }
    set blocked {}
    foreach word [regexp -all -inline {[^\s,:;()'"]+} $message] {
        set net [$block findNet $word]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        lappend blocked [$net getName]
    }
    if {![llength $blocked]} { error "eco_route: DRT-1231 names no net to route again: $message" }
    puts "eco_route: pins without access on [join $blocked { }], routed again"
    incr round
}

# ----------------------------------------------------------------------------
# Antennas on the detailed routes
# ----------------------------------------------------------------------------
# Long rerouted nets can break the antenna rule again. Diodes are added on
# the routed layout and the router runs once more, up to the round limit.
set antenna_count [check_antennas -report_file [stage_file eco_route antenna.rpt]]
while {$antenna_count > 0 && $round < $eco_route_rounds} {
    incr round
    remove_fillers
    repair_antennas -ratio_margin $antenna_margin
    filler_placement $fill_masters
    global_connect
    route_again $round
    set antenna_count [check_antennas -report_file [stage_file eco_route antenna.rpt]]
}
file copy -force [stage_file eco_route drc_$round.rpt] [stage_file eco_route drc.rpt]
set handle [open [stage_file eco_route drc.rpt]]
set drc_text [read $handle]
close $handle
set drc_count [llength [regexp -all -inline -line {^\s*violation type} $drc_text]]
if {$drc_count == 0 && [string trim $drc_text] ne ""} {
    error "eco_route: [stage_file eco_route drc.rpt] holds no violation that could be read"
}
puts "eco_route: $drc_count routing violations, $antenna_count antenna violations"

write_stage eco_route
write_def [stage_file eco_route $design.def]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_wire_length -summary -detailed_route > [stage_file eco_route wire.rpt]
set handle [open [stage_file eco_route nets.rpt] w]
puts $handle [format "%-28s %8d" nets_rerouted [dict size $touched]]
puts $handle [format "%-28s %8d" route_rounds [expr {$round + 1}]]
puts $handle [format "%-28s %8d" routing_violations $drc_count]
puts $handle [format "%-28s %8d" antenna_violations $antenna_count]
close $handle

if {$drc_count || $antenna_count} {
    error "eco_route: $drc_count routing and $antenna_count antenna violations are left"
}
