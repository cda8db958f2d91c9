# ----------------------------------------------------------------------------
# cts.tcl  Clock trees, timing repair and hold repair
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] load.tcl]

read_stage detail_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port meets a buffer first; ports that drove a single gate
# had none after placement.
set earlier [dict create]
foreach inst [$block getInsts] {
    dict set earlier [$inst getName] 1
}
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports passes over some inputs, rst_n among them, which then meets the
# reset synchronizer directly or through a buffer of placement repair. Timing
# repair can remove such a buffer, as it did after rst_n in a layout of
# release 2.2 (RSZ-0059), so each such input gets a port buffer of its own
# here, kept from repair.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set net  [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
    if {[lsearch -exact $clock_ports $port] >= 0} continue
    set unbuffered 0
    foreach iterm [$net getITerms] {
        if {[dict exists $earlier [[$iterm getInst] getName]]} { set unbuffered 1 }
    }
    if {!$unbuffered} continue
    # Names are taken without brackets (scan_in_0 for scan_in[0]): sign-off
    # found the nets at a buffer named scan_in[0]_port_buffer without
    # parasitics.
    set stem [string map {[ _ ] {}} $port]
    insert_buffer -net $port -buffer_cell $held_port_buffer -buffer_name ${stem}_port_buffer -net_name ${stem}_buffered
    foreach iterm [[$bterm getNet] getITerms] {
        [$iterm getInst] setDoNotTouch 1
    }
    puts "cts: buffer after input $port"
}
detailed_placement

# Clock wires are routed on the upper layers; the platform's average for them
# is close to M2's resistance and makes the tree too deep.
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Memory clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder puts every macro on one tree of its own, which clocks the
# memories well ahead of the registers. Their clock pins are taken off before
# the tree is built and hung on the register tree afterwards.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $memory_clock_pin]
    set net   [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend memory_clocks $inst $net
    $iterm disconnect
}

# ----------------------------------------------------------------------------
# Clock tree synthesis
# ----------------------------------------------------------------------------
# Gates in the clock network keep their single instances, because the divided
# clocks are defined on the clock gates' outputs by name.
clock_tree_synthesis \
    -root_buf                     $cts_root_buffer \
    -buf_list                     $cts_buffers \
    -sink_clustering_size         $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_span \
    -max_skew                     $cts_max_skew \
    -no_gate_clones

# ----------------------------------------------------------------------------
# Memory clock pins on the register tree
# ----------------------------------------------------------------------------
# Each memory gets a clock buffer of its own, fed from the net above the
# nearest leaf buffer of the tree that clocked it before. Hung on the leaf net
# itself, a memory's pin and wire slowed the edges of the registers there to
# twice the slew limit. The buffer has the root's size for the 25 fF clock pin
# and stands at that pin, so that the net above drives the way there. Smaller
# and beside the leaf, it drove up to 69 um and clocked the memory 35 ps after
# the registers at SS. The driver of the net above is raised to the root's
# size as well, for the load and wire it takes on.
proc leaf_nets {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        set drives_register 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential]} {
                set drives_register 1
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
        if {$drives_register} { lappend leaves $current }
    }
    return $leaves
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc single_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return NULL
}

set memory_master [[ord::get_db] findMaster $memory_clock_buffer]
set root_master   [[ord::get_db] findMaster $cts_root_buffer]
foreach {inst root} $memory_clocks {
    set iterm    [$inst findITerm $memory_clock_pin]
    lassign [pin_centre $iterm] pin_x pin_y
    set nearest  NULL
    set distance inf
    foreach leaf [leaf_nets $root] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [pin_centre $driver] x y
        set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$length < $distance} {
            set distance $length
            set nearest  $leaf
        }
    }
    if {$nearest eq "NULL"} {
        error "cts: no register tree below [$root getName] for [$inst getName]"
    }
    set leaf_driver [[$nearest getFirstOutput] getInst]
    set parent      [[single_input $leaf_driver] getNet]
    set buffer      [odb::dbInst_create $block $memory_master "memory_clock_buffer_[$inst getId]"]
    set net         [odb::dbNet_create $block "memory_clock_[$inst getId]"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set parent_driver [[$parent getFirstOutput] getInst]
    if {[[$parent_driver getMaster] getName] ne $cts_root_buffer} { $parent_driver swapMaster $root_master }
    set macro [$inst getBBox]
    set gap_x [expr {round($macro_halo_x * [$block getDefUnits])}]
    if {$pin_x - [$macro xMin] > [$macro xMax] - $pin_x} {
        set x [expr {[$macro xMax] + $gap_x}]
    } else {
        set x [expr {[$macro xMin] - $gap_x - [$memory_master getWidth]}]
    }
    set y [expr {min($pin_y, [[$block getCoreArea] yMax] - [$memory_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked at its pin from the net above %s, %.1f um away" [$inst getName] \
        [$leaf_driver getName] [expr {$distance / double([$block getDefUnits])}]]
}
detailed_placement

# ----------------------------------------------------------------------------
# East registers one level up
# ----------------------------------------------------------------------------
# The east port budgets count from the mean clock arrival, and the east edge is
# the far end of the core tree, so its leaves come out a few ps late. Each leaf
# buffer that clocks an east output or fec_take register is fed from the net
# one level above its own, which brings those registers in ahead of the mean.
proc register_behind {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} { return $inst }
        set input [single_input $inst]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return NULL
}

proc registers_ahead {net} {
    set found   {}
    set pending [list $net]
    set seen    [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                lappend found $inst
            } elseif {![[$inst getMaster] isBlock]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return $found
}

set east_registers {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[string match fec_data* $port] || [string match fec_word_type* $port]} {
        set register [register_behind [$bterm getNet]]
        if {$register ne "NULL"} { lappend east_registers $register }
    } elseif {$port eq "fec_take"} {
        lappend east_registers {*}[registers_ahead [$bterm getNet]]
    }
}

set east_leaves {}
foreach register [lsort -unique $east_registers] {
    set clock_net [[$register findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [set driver [$clock_net getFirstOutput]] eq "NULL"} continue
    if {[[[$driver getInst] getMaster] isSequential]} continue
    lappend east_leaves [$driver getInst]
}
set parents {}
set drivers {}
foreach leaf [lsort -unique $east_leaves] {
    set input  [single_input $leaf]
    set parent [[[$input getNet] getFirstOutput] getInst]
    set above  [[single_input $parent] getNet]
    $input disconnect
    $input connect $above
    lappend parents $parent
    lappend drivers [[$above getFirstOutput] getInst]
    puts "cts: east leaf [$leaf getName] fed from [$above getName]"
}

# The nets above take the extra leaves with a driver of the root's size.
foreach driver [lsort -unique $drivers] {
    if {[[$driver getMaster] getName] ne $cts_root_buffer} { $driver swapMaster $root_master }
}

# A buffer that drove only east leaves is left without loads and removed.
foreach parent [lsort -unique $parents] {
    set output [[$parent findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1} continue
    puts "cts: removed [$parent getName], which drove no more loads"
    odb::dbInst_destroy $parent
    odb::dbNet_destroy $output
}

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
# The constraints are read again so that port delays count from the mean clock
# arrival of the built tree.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
file mkdir [file join $build_dir cts]
estimate_parasitics -placement
read_constraints_on_wires { estimate_parasitics -placement }

# ----------------------------------------------------------------------------
# Late east leaves one more level up
# ----------------------------------------------------------------------------
# With the register clocks gated, most core registers hang on a gate where a
# leaf buffer stood, and the core mean arrives earlier against the east
# leaves: one level up brought the latest east register only to 4.9 ps ahead
# of the mean at SS, where release 2.0 had 25.4 ps. An east leaf whose east
# registers still come within east_lead of the mean at SS is fed from one
# level further up. All east leaves two levels up took the earliest east
# register 67 ps ahead and the core skew to 89 ps, so only the late ones go.
proc rise_arrival {pin clock} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 [get_pins $pin] }
    foreach {- name early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        if {$name eq $clock} { return [expr {($early + $late) / 2.0}] }
    }
    error "cts: no rising clk_core edge at $pin"
}

# A move is left out when the parent it skips would take the leaf's earliest
# east register more than east_early ahead of the mean: on one tree the level
# above was the root net, and the moved registers came 55 ps ahead, over the
# port skew limit.
set core_mean  [mean_clock_arrival clk_core slow]
set late_leaves {}
foreach leaf [lsort -unique $east_leaves] {
    set latest   -inf
    set earliest inf
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        set register [$iterm getInst]
        if {$register ni $east_registers} continue
        set time [rise_arrival "[$register getName]/CLK" clk_core]
        set latest   [expr {max($latest, $time)}]
        set earliest [expr {min($earliest, $time)}]
    }
    if {$latest <= $core_mean - $east_lead} continue

    set parent [[[single_input $leaf] getNet] getFirstOutput]
    set upper  [single_input [$parent getInst]]
    if {$upper eq "NULL"} continue
    set skipped [expr {[rise_arrival "[[$parent getInst] getName]/[[$parent getMTerm] getName]" clk_core]
                       - [rise_arrival "[[$upper getInst] getName]/[[$upper getMTerm] getName]" clk_core]}]
    if {$earliest - $skipped < $core_mean - $east_early} {
        puts [format "cts: east leaf %s stays at %.1f ps against the mean %.1f ps (SS), one level up would take it %.1f ps earlier" \
            [$leaf getName] $latest $core_mean $skipped]
        continue
    }
    lappend late_leaves $leaf
    puts [format "cts: east leaf %s at %.1f ps against the mean %.1f ps (SS)" [$leaf getName] $latest $core_mean]
}
set late_drivers {}
set late_parents {}
foreach leaf $late_leaves {
    set input  [single_input $leaf]
    set parent [[[$input getNet] getFirstOutput] getInst]
    set upper  [single_input $parent]
    if {$upper eq "NULL" || [$upper getNet] eq "NULL"} continue
    set above  [$upper getNet]
    $input disconnect
    $input connect $above
    lappend late_parents $parent
    lappend late_drivers [[$above getFirstOutput] getInst]
    puts "cts: late east leaf [$leaf getName] fed from [$above getName]"
}
foreach driver [lsort -unique $late_drivers] {
    if {[[$driver getMaster] isSequential] || ![string match BUF* [[$driver getMaster] getName]]} continue
    if {[[$driver getMaster] getName] ne $cts_root_buffer} { $driver swapMaster $root_master }
}
foreach parent [lsort -unique $late_parents] {
    set output [[$parent findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1} continue
    puts "cts: removed [$parent getName], which drove no more loads"
    odb::dbInst_destroy $parent
    odb::dbNet_destroy $output
}
if {[llength $late_leaves]} {
    estimate_parasitics -placement
    read_constraints_on_wires { estimate_parasitics -placement }
}

# ----------------------------------------------------------------------------
# pclk tree in step with the core trees
# ----------------------------------------------------------------------------
# In scan shift scan_clk runs through both clock muxes, so the short pclk tree
# would launch its registers some 150 ps ahead of the core registers they feed.
# Delay cells after the pclk mux bring the mean pclk arrival to that of
# clk_core. They are kept from repair, which would otherwise take them out.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc input_count {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { incr count }
    }
    return $count
}

# The tree builder may have buffered the port, so the mux is the first cell
# with more than one input along the pclk net.
set pclk_net [[$block findBTerm pclk] getNet]
while 1 {
    set sinks {}
    foreach iterm [$pclk_net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {[llength $sinks] != 1} {
        error "cts: pclk should reach its clock mux alone"
    }
    set pclk_mux [[lindex $sinks 0] getInst]
    if {[input_count $pclk_mux] > 1} break
    set pclk_net [output_net $pclk_mux]
}
set pclk_root [output_net $pclk_mux]
set delay_master [[ord::get_db] findMaster $pclk_delay_cell]
set core_mean    [mean_clock_arrival clk_core slow]
set gap          [expr {$core_mean - [mean_clock_arrival pclk slow]}]
set step         0
set added        0
set delay_cells  {}
while {$gap > $step / 2} {
    if {$added >= $pclk_delay_limit} {
        error "cts: pclk still $gap ps ahead of clk_core after $added delay cells"
    }
    set cell [odb::dbInst_create $block $delay_master "pclk_delay_$added"]
    set net  [odb::dbNet_create $block "pclk_delay_net_$added"]
    $net setSigType CLOCK
    foreach iterm [$pclk_root getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    [$cell findITerm A] connect $pclk_root
    [$cell findITerm Y] connect $net
    $cell setLocation {*}[$pclk_mux getLocation]
    $cell setPlacementStatus PLACED
    lappend delay_cells $cell
    incr added

    estimate_parasitics -placement
    set last $gap
    set gap  [expr {$core_mean - [mean_clock_arrival pclk slow]}]
    set step [expr {$last - $gap}]
}
foreach cell $delay_cells {
    $cell setDoNotTouch 1
}
puts [format "cts: %d delay cells after the pclk mux, pclk %.1f ps from clk_core" $added [expr {-$gap}]]
detailed_placement
estimate_parasitics -placement

report_clock_skew -setup -corner slow > [stage_file cts skew.rpt]
report_clock_skew -hold  -corner fast >> [stage_file cts skew.rpt]
report_worst_slack -max > [stage_file cts tree_slack.rpt]
report_worst_slack -min >> [stage_file cts tree_slack.rpt]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
check_placement -verbose -report_file_name [stage_file cts placement.rpt]
estimate_parasitics -placement

set report [stage_file cts timing.rpt]
report_checks -path_delay max -corner slow -group_path_count 1 -format end > $report
report_checks -path_delay min -corner fast -group_path_count 1 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} >> $report
report_checks -path_delay min -corner fast -group_path_count 1 -fields {slew cap fanout} >> $report
report_tns -max >> $report
report_design_area >> $report

write_stage cts
