# ----------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan targets of a placed ds_mapper
# ----------------------------------------------------------------------------
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl

set lef_dir $platform/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/$queue_master.lef
read_lef $lef_dir/$small_master.lef
read_db $::env(CHECK_DB)
# A failure case from tests/cases alters the loaded design before the checks.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

set block    [ord::get_db_block]
set dbu      [$block getDefUnits]
set die      [$block getDieArea]
set core     [$block getCoreArea]
set failures {}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc fail {text} {
    lappend ::failures $text
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set want_utilization  0.53
set want_tolerance    0.01
# The outline starts the netlist at the target within the tolerance, and
# placement only adds taps, scan twins and buffers, so a placed design under
# that start has lost cells.
set utilization_low   [expr {$want_utilization - $want_tolerance}]
set utilization_high  0.60
set want_layers       {M2 M7}
set want_chains       8
set least_row_width   14.0
set least_channel     14.0
set most_tap_distance 30.0

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
if {abs($target_utilization - $want_utilization) > 0.001} {
    fail "setting target_utilization is $target_utilization, not $want_utilization"
}
if {$outline_tolerance > $want_tolerance} {
    fail "setting outline_tolerance $outline_tolerance exceeds $want_tolerance"
}
if {$signal_layers ne [join $want_layers -]} {
    fail "setting signal_layers is $signal_layers, not [join $want_layers -]"
}
if {$scan_chains != $want_chains} {
    fail "setting scan_chains is $scan_chains, not $want_chains"
}
if {$tap_distance > $most_tap_distance} {
    fail "setting tap_distance $tap_distance exceeds $most_tap_distance um"
}
if {$min_row_width < $least_row_width} {
    fail "setting min_row_width $min_row_width is under $least_row_width um"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set tech [[ord::get_db] getTech]
set low  [$tech findRoutingLayer [$block getMinRoutingLayer]]
set high [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set layers [list [expr {$low eq "NULL" ? "none" : [$low getName]}] [expr {$high eq "NULL" ? "none" : [$high getName]}]]
if {$layers ne $want_layers} {
    fail "signal routing layers are [join $layers -], not [join $want_layers -]"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$used / $core_area}]
if {$utilization < $utilization_low || $utilization > $utilization_high} {
    fail [format "utilization %.3f is outside %.2f to %.2f" $utilization $utilization_low $utilization_high]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set index 0
        regexp {\\?\[(\d+)\\?\]} [$inst getName] -> index
        lappend found [list $index [$inst getName] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -index 1 $found]] { lindex $entry 2 }]
}

set banks [macros_of $queue_master]
set small [macros_of $small_master]
if {[llength $banks] != 6} {
    fail "found [llength $banks] queue banks, not 6"
} else {
    for {set k 0} {$k < 3} {incr k} {
        set west [lindex $banks $k]
        set east [lindex $banks [expr {$k + 3}]]
        if {[$west getOrient] ne "R180"} { fail "bank $k is [$west getOrient], not R180" }
        if {[$east getOrient] ne "MX"} { fail "bank [expr {$k + 3}] is [$east getOrient], not MX" }
        set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        if {$channel < $least_channel} {
            fail [format "pair %d has a channel of %.3f um" $k $channel]
        }
        if {$k < 2 && [[$east getBBox] xMax] != [[[lindex $banks [expr {$k + 1}]] getBBox] xMin]} {
            fail "pair $k does not abut pair [expr {$k + 1}]"
        }
    }
    # Turned banks snap up by part of an M4 track to keep their pins on tracks.
    foreach inst $banks {
        set rise [expr {[[$inst getBBox] yMin] - [$core yMin]}]
        if {$rise < 0 || $rise >= 48} { fail "[$inst getName] is not on the south core edge" }
    }
    if {[[[lindex $banks 0] getBBox] xMin] != [$core xMin]} { fail "bank 0 does not abut the west core edge" }
    if {[[[lindex $banks 5] getBBox] xMax] != [$core xMax]} { fail "bank 5 does not abut the east core edge" }
}

set pages  {}
set length {}
foreach inst $small {
    if {[string match *length* [$inst getName]]} { set length $inst } else { lappend pages $inst }
}
if {[llength $pages] != 2 || $length eq ""} {
    fail "found [llength $pages] map pages and [llength $length] length memories"
} else {
    lassign $pages page0 page1
    if {[$page0 getOrient] ne "MY" || [$page1 getOrient] ne "R0"} {
        fail "map pages are [$page0 getOrient] and [$page1 getOrient], not MY and R0"
    }
    foreach inst [list $page0 $page1 $length] {
        if {abs([[$inst getBBox] yMax] - [$core yMax]) > 48} { fail "[$inst getName] is not on the north core edge" }
    }
    set centre [expr {([$core xMin] + [$core xMax]) / 2}]
    if {[[$page1 getBBox] xMax] > $centre} { fail "the map pages reach east of the centre line" }
    if {[[$length getBBox] xMax] > [[$page0 getBBox] xMin]} { fail "the length memory is not west of the map pages" }
}

# ----------------------------------------------------------------------------
# Keep-outs and rows
# ----------------------------------------------------------------------------
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
foreach inst [concat $banks $small] {
    set box [$inst getBBox]
    set covered 0
    foreach other $blockages {
        if {[$other xMin] <= [$box xMin] && [$other yMin] <= [$box yMin] &&
            [$other xMax] >= [$box xMax] && [$other yMax] >= [$box yMax]} {
            set covered 1
        }
    }
    if {!$covered} { fail "[$inst getName] has no placement keep-out" }
    set under 0
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {min([$area xMax], [$box xMax]) > max([$area xMin], [$box xMin]) &&
            min([$area yMax], [$box yMax]) > max([$area yMin], [$box yMin])} {
            incr under
        }
    }
    if {$under} { fail "$under rows run under [$inst getName]" }
}
set narrow 0
foreach row [$block getRows] {
    if {[um [[$row getBBox] dx]] < $least_row_width} { incr narrow }
}
if {$narrow} {
    fail "$narrow rows are narrower than $least_row_width um"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc edge_of {bterm} {
    set box [$bterm getBBox]
    if {[$box xMax] >= [$::die xMax]} { return east }
    if {[$box xMin] <= [$::die xMin]} { return west }
    if {[$box yMax] >= [$::die yMax]} { return north }
    if {[$box yMin] <= [$::die yMin]} { return south }
    return inside
}

set east_bits {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[string match fec_* $name]} {
        set want east
    } elseif {[string match s_axis_* $name] || [string match credit_* $name]} {
        set want west
    } else {
        set want north
    }
    set edge [edge_of $bterm]
    if {$edge ne $want} { fail "pin $name is on the $edge edge, not $want" }
    if {[regexp {^fec_data\[(\d+)\]$} $name -> bit]} {
        lappend east_bits [list $bit [[$bterm getBBox] yMin]]
    }
}
set previous {}
foreach entry [lsort -integer -index 0 $east_bits] {
    if {$previous ne "" && [lindex $entry 1] <= [lindex $previous 1]} {
        fail "fec_data\[[lindex $entry 0]\] is not north of fec_data\[[lindex $previous 0]\]"
    }
    set previous $entry
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A chain is followed from scan_in through single-input cells (buffers and
# inverters) to the next SI pin, until it reaches scan_out.
proc is_pass_cell {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} { return 0 }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs } else { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc chain_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[is_pass_cell $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $found
}

set lengths {}
for {set chain 0} {$chain < $want_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$chain\] is missing or open"
        continue
    }
    set net    [$port getNet]
    set count  0
    set ending ""
    while {1} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $chain branches or breaks after $count flops ([llength $loads] next pins)"
            break
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            set ending [$load getName]
            break
        }
        set flop [$load getInst]
        incr count
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            fail "chain $chain stops at [$flop getName], whose QN is open"
            break
        }
    }
    if {$ending ne "" && $ending ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $ending, not scan_out\[$chain\]"
    }
    lappend lengths $count
}
if {[llength $lengths] == $want_chains} {
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$shortest == 0 || $longest - $shortest > max(1, 0.01 * $longest)} {
        fail "chains are not balanced: $lengths"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts [format "utilization %.3f, chains %s" $utilization $lengths]
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL floorplan: $failure" }
    exit 1
}
puts "PASS floorplan: outline, macros, keep-outs, rows, pins, layers and chains"
