# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] load.tcl]

read_stage global_place

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDefUnits]

# ----------------------------------------------------------------------------
# Scan flops in serpentine order
# ----------------------------------------------------------------------------
# Flops are taken clock by clock in scan_clock_order, and within a clock in
# horizontal stripes, west to east and back. The run is cut into equal chains,
# so a chain covers a compact patch and crosses from one clock to the next only
# where the constraints already bound that crossing.
set stripe   [expr {round($scan_stripe_height * $dbu)}]
set clock_of [dict create]
foreach clock $scan_clock_order {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        dict set clock_of [string map {\\ ""} [get_full_name $cell]] $clock
    }
}

set ordered {}
foreach clock $scan_clock_order {
    set entries {}
    foreach inst [$block getInsts] {
        if {![string match $scan_cell_pattern [[$inst getMaster] getName]]} continue
        set name [string map {\\ ""} [$inst getName]]
        if {![dict exists $clock_of $name]} {
            error "scan_stitch: $name is clocked by none of $scan_clock_order"
        }
        if {[dict get $clock_of $name] ne $clock} continue
        lassign [$inst getLocation] x y
        set row [expr {$y / $stripe}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend entries [list $row $key $name $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $entries]]] {
        lappend ordered [lindex $entry 3]
    }
}
set flop_count [llength $ordered]
if {$flop_count < $scan_chains} {
    error "scan_stitch: only $flop_count scan flops for $scan_chains chains"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# A flop whose QN nothing reads gets a net of its own for the chain.
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_link_[$inst getId]"]
        $iterm connect $net
    }
    return $net
}

set buffer_master [$db findMaster $scan_out_buffer]
set ties          {}
file mkdir [file join $build_dir scan_stitch]
set handle [open [stage_file scan_stitch chains.txt] w]
puts $handle "# chain length head tail"

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chains}]
    set last  [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
    set members [lrange $ordered $first $last]

    # Head: scan_in drives the first flop.
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    [[lindex $members 0] findITerm SI] connect $in_net

    # Body: each QN feeds the next SI.
    for {set index 1} {$index < [llength $members]} {incr index} {
        set previous [lindex $members [expr {$index - 1}]]
        [[lindex $members $index] findITerm SI] connect [output_net $previous]
    }

    # Tail: scan_out was held low by a tie cell, straight or through a port
    # buffer. The buffer is kept and fed from the tail; a bare tie gives way to
    # a new buffer.
    set tail     [lindex $members end]
    set out_net  [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver   [[$out_net getFirstOutput] getInst]
    set driver_master [[$driver getMaster] getName]
    if {[string match TIE* $driver_master]} {
        [$out_net getFirstOutput] disconnect
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm Y] connect $out_net
        $buffer setLocation {*}[$tail getLocation]
        $buffer setPlacementStatus PLACED
        lappend ties $driver
    } elseif {[string match BUF* $driver_master]} {
        set buffer $driver
        set held [[$buffer findITerm A] getNet]
        set source [[$held getFirstOutput] getInst]
        if {![string match TIE* [[$source getMaster] getName]]} {
            error "scan_stitch: scan_out\[$chain\] is not held by a tie cell"
        }
        [$buffer findITerm A] disconnect
        lappend ties $source
    } else {
        error "scan_stitch: scan_out\[$chain\] is driven by [$driver getName], not by a tie cell"
    }
    [$buffer findITerm A] connect [output_net $tail]

    puts $handle [format "%d %d %s %s" $chain [llength $members] \
        [[lindex $members 0] getName] [$tail getName]]
}
close $handle

# Ties that now drive nothing are removed.
# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Synthesis ties the test enable of each gate that it infers low. In shift
# every gate must pass scan_clk, so each takes scan_en. The divider gates of
# the RTL keep scan_mode (Specification, sections 2.2 and 2.4).
# SCAN_GATE_HELD names one gate that keeps its tie, for the check's failing
# form.
set scan_en_net   [$block findNet scan_en]
set scan_mode_net [$block findNet scan_mode]
set held_gate     [expr {[info exists ::env(SCAN_GATE_HELD)] ? $::env(SCAN_GATE_HELD) : ""}]
set gate_count    0
foreach inst [$block getInsts] {
    if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {$name in $divider_gates} continue
    incr gate_count
    if {$name eq $held_gate} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            lappend ties [$driver getInst]
        }
        $test_enable disconnect
    }
    $test_enable connect $scan_en_net
}
puts "scan_stitch: $gate_count inferred clock gates take scan_en"

# Each gate's test enable must now be scan_en, or scan_mode at a divider gate:
# a tied or open one stops the stage.
set faults {}
foreach inst [$block getInsts] {
    if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
    set name [string map {\\ ""} [$inst getName]]
    set net  [[$inst findITerm SE] getNet]
    set want [expr {$name in $divider_gates ? $scan_mode_net : $scan_en_net}]
    if {$net eq "NULL"} {
        lappend faults "$name test enable open"
    } elseif {$net ne $want} {
        set driver [$net getFirstOutput]
        set from [expr {$driver eq "NULL" ? "nothing" : [[[$driver getInst] getMaster] getName]}]
        lappend faults "$name test enable on [$net getName] (driven by $from), not [$want getName]"
    }
}
if {[llength $faults]} {
    foreach fault $faults { puts "scan_stitch: FAIL $fault" }
    error "scan_stitch: [llength $faults] clock gates without their test enable"
}

foreach tie [lsort -unique $ties] {
    set loads 0
    foreach iterm [$tie getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        if {$loads == 0} { odb::dbNet_destroy $net }
    }
    if {$loads == 0} { odb::dbInst_destroy $tie }
}

global_connect
write_stage scan_stitch
write_def [stage_file scan_stitch $design.def]
write_verilog [stage_file scan_stitch $design.v]
