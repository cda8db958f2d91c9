# ----------------------------------------------------------------------------
# clock_report.tcl  Clock insertion, skew and port register arrival
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow load.tcl]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set stage       [setting CLOCK_STAGE final]
set spef_dir    [setting CLOCK_SPEF_DIR ""]
set corners     {slow fast}

# ----------------------------------------------------------------------------
# Limits (ps)
# ----------------------------------------------------------------------------
set insertion_limit  [dict create \
    clk_core [setting CORE_INSERTION_LIMIT    350] \
    clk_div2 [setting DIVIDED_INSERTION_LIMIT 420] \
    clk_div4 [setting DIVIDED_INSERTION_LIMIT 420]]
set skew_limit       [setting SKEW_LIMIT        80]
set crossing_limit   [setting CROSSING_LIMIT    80]
set east_late_limit  [setting EAST_LATE_LIMIT    0]
set east_early_limit [setting EAST_EARLY_LIMIT  47]

set clocks           {clk_core clk_div2 clk_div4 pclk}
set crossings        {{clk_core clk_div2} {clk_div2 clk_div4} {clk_core clk_div4}}

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------
# The constraints are read as after the tree, so that every clock is propagated.
set ::clock_tree_built 1
read_stage $stage
set_propagated_clock [all_clocks]

# Sign-off writes its parasitics as SS.spef and FF.spef into one folder.
if {$spef_dir ne ""} {
    foreach corner $corners spef_name {SS FF} {
        read_spef -corner $corner [file join $spef_dir $spef_name.spef]
    }
    set parasitics "sign-off SPEF from $spef_dir"
} elseif {$stage in {cts}} {
    estimate_parasitics -placement
    set parasitics "placement estimate"
} else {
    set spef [stage_file $stage clock_report.spef]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    set parasitics "extracted from the routed wires"
}

# ----------------------------------------------------------------------------
# Register clock arrivals
# ----------------------------------------------------------------------------
# An arrival is the midpoint of the early and late arrival of the rising edge
# at a register clock pin, so the derates cancel, as in the port budgets.
# Memories and clock gates are not registers of the tree and are left out.
proc plain {name} {
    return [string map {\\ ""} $name]
}

proc rise_arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

set arrival  [dict create]
set clock_of [dict create]
set failures {}

# A register that a master clock reaches only through a generated clock shows
# no arrival of the master and is left to the generated clock.
foreach clock $clocks {
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_macro]} continue
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[get_property $output is_clock]} { set gate 1 }
        }
        if {$gate} continue
        set name  [plain [get_full_name $cell]]
        set times {}
        foreach corner $corners {
            lappend times [rise_arrival $pin $clock $corner]
        }
        if {"" in $times} continue
        if {[dict exists $clock_of $name]} {
            lappend failures "$name is clocked by both [dict get $clock_of $name] and $clock"
        }
        foreach corner $corners time $times {
            dict set arrival $corner $name $time
        }
        dict set clock_of $name $clock
    }
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc clock_times {corner clock} {
    set times {}
    dict for {name time} [dict get $::arrival $corner] {
        if {[dict get $::clock_of $name] eq $clock} { lappend times $time }
    }
    return $times
}

# ----------------------------------------------------------------------------
# Insertion delay and skew within each clock
# ----------------------------------------------------------------------------
puts ""
puts "Parasitics: $parasitics ($stage)"
puts ""
puts [format "%-6s %-9s %9s %14s %15s %9s  %s" corner clock registers insertion_max insertion_mean skew verdict]
set clock_mean [dict create]
foreach corner $corners {
    foreach clock $clocks {
        set times [clock_times $corner $clock]
        if {![llength $times]} {
            lappend failures "$clock reaches no register ($corner)"
            continue
        }
        set latest   [tcl::mathfunc::max {*}$times]
        set earliest [tcl::mathfunc::min {*}$times]
        set average  [mean $times]
        set skew     [expr {$latest - $earliest}]
        dict set clock_mean $corner $clock $average
        set verdict PASS
        if {[dict exists $insertion_limit $clock] && $latest > [dict get $insertion_limit $clock]} {
            set verdict FAIL
            lappend failures [format "%s insertion %.1f ps over %s ps (%s)" $clock $latest [dict get $insertion_limit $clock] $corner]
        }
        if {$skew > $skew_limit} {
            set verdict FAIL
            lappend failures [format "%s skew %.1f ps over %s ps (%s)" $clock $skew $skew_limit $corner]
        }
        puts [format "%-6s %-9s %9d %14.1f %15.1f %9.1f  %s" $corner $clock [llength $times] $latest $average $skew $verdict]
    }
}

# ----------------------------------------------------------------------------
# Skew between trees at crossing register pairs
# ----------------------------------------------------------------------------
# The launch registers behind each net are found by walking back through the
# logic in the layout database. Each net keeps the earliest and latest launch
# arrival per clock and corner, so every pair is covered without listing it.
set block [ord::get_db_block]
set clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set clock_pins [plain [get_full_name $pin]] 1
}

proc merge_ranges {into from} {
    dict for {key range} $from {
        lassign $range low high
        if {[dict exists $into $key]} {
            lassign [dict get $into $key] old_low old_high
            set low  [expr {min($low, $old_low)}]
            set high [expr {max($high, $old_high)}]
        }
        dict set into $key [list $low $high]
    }
    return $into
}

proc launch_ranges {net} {
    if {[info exists ::launch_memo($net)]} { return $::launch_memo($net) }
    set ::launch_memo($net) {}
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set name [plain [$inst getName]]
    set ranges {}
    if {[dict exists $::clock_of $name]} {
        set clock [dict get $::clock_of $name]
        foreach corner $::corners {
            set time [dict get $::arrival $corner $name]
            dict set ranges [list $clock $corner] [list $time $time]
        }
    } elseif {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set ranges [merge_ranges $ranges [launch_ranges [$iterm getNet]]]
        }
    }
    set ::launch_memo($net) $ranges
    return $ranges
}

set largest [dict create]
set pairs   [dict create]
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![dict exists $clock_of $name]} continue
    set capture_clock [dict get $clock_of $name]
    set ranges {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[dict exists $clock_pins "$name/[[$iterm getMTerm] getName]"]} continue
        set ranges [merge_ranges $ranges [launch_ranges [$iterm getNet]]]
    }
    dict for {key range} $ranges {
        lassign $key launch_clock corner
        lassign $range low high
        foreach crossing $crossings {
            if {[lsort $crossing] ne [lsort [list $launch_clock $capture_clock]]} continue
            set capture [dict get $arrival $corner $name]
            set difference [expr {max(abs($high - $capture), abs($capture - $low))}]
            set label [join $crossing /]
            if {![dict exists $largest $corner $label] || $difference > [dict get $largest $corner $label]} {
                dict set largest $corner $label $difference
            }
            if {$corner eq [lindex $corners 0]} { dict incr pairs $label }
        }
    }
}

puts ""
puts [format "%-6s %-19s %18s %19s  %s" corner clocks capture_registers largest_difference verdict]
foreach corner $corners {
    foreach crossing $crossings {
        set label [join $crossing /]
        if {![dict exists $largest $corner $label]} {
            lappend failures "no register pair between $label ($corner)"
            continue
        }
        set difference [dict get $largest $corner $label]
        set verdict PASS
        if {$difference > $crossing_limit} {
            set verdict FAIL
            lappend failures [format "%s differ by %.1f ps at crossing registers, over %s ps (%s)" $label $difference $crossing_limit $corner]
        }
        puts [format "%-6s %-19s %18d %19.1f  %s" $corner $label [dict get $pairs $label] $difference $verdict]
    }
}

# ----------------------------------------------------------------------------
# Port registers against the mean arrival
# ----------------------------------------------------------------------------
proc start_registers {net} {
    set found {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        set driver [$current getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set name [plain [$inst getName]]
        if {[dict exists $::clock_of $name]} {
            lappend found $name
        } elseif {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
            }
        }
    }
    return [lsort -unique $found]
}

proc end_registers {net} {
    set found {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [plain [$inst getName]]
            if {[dict exists $::clock_of $name]} {
                lappend found $name
            } elseif {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return [lsort -unique $found]
}

set east_registers {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set net  [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[string match fec_data* $port] || [string match fec_word_type* $port]} {
        lappend east_registers {*}[start_registers $net]
    } elseif {$port eq "fec_take"} {
        lappend east_registers {*}[end_registers $net]
    }
}
set east_registers [lsort -unique $east_registers]
if {![llength $east_registers]} {
    lappend failures "no register found on the east ports"
}

puts ""
puts [format "%-6s %-9s %9s %9s %14s %16s  %s" corner clock registers mean latest_offset earliest_offset verdict]
foreach corner $corners {
    foreach clock [lsort -unique [lmap name $east_registers { dict get $clock_of $name }]] {
        set average [dict get $clock_mean $corner $clock]
        set offsets {}
        foreach name $east_registers {
            if {[dict get $clock_of $name] ne $clock} continue
            lappend offsets [list [expr {[dict get $arrival $corner $name] - $average}] $name]
        }
        set offsets  [lsort -real -index 0 $offsets]
        lassign [lindex $offsets end] latest last_name
        lassign [lindex $offsets 0] earliest first_name
        set verdict PASS
        if {$latest > $east_late_limit} {
            set verdict FAIL
            lappend failures [format "east register %s is clocked %.1f ps after the %s mean (%s)" $last_name $latest $clock $corner]
        }
        if {$earliest < -$east_early_limit} {
            set verdict FAIL
            lappend failures [format "east register %s is clocked %.1f ps before the %s mean (%s)" $first_name [expr {-$earliest}] $clock $corner]
        }
        puts [format "%-6s %-9s %9d %9.1f %14.1f %16.1f  %s" $corner $clock [llength $offsets] $average $latest $earliest $verdict]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts ""
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    exit 1
}
puts "PASS clock report: insertion, skew, crossings and east registers within limits"
