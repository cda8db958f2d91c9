# ----------------------------------------------------------------------------
# clock_report.tcl  Clock arrivals of one corner for the clock tables
# ----------------------------------------------------------------------------
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set stage       [setting CLOCK_STAGE final]
set spef_dir    [setting CLOCK_SPEF_DIR ""]
set corner      [setting CLOCK_CORNER ""]
set output      [setting CLOCK_FIGURES ""]

if {$corner ni {SS TT FF}} {
    error "clock report: CLOCK_CORNER is '$corner', not SS, TT or FF"
}
if {$output eq ""} {
    error "clock report: CLOCK_FIGURES names no file"
}

# One corner a session: with several loaded, a generated clock takes the slow
# corner's latency up to its gate at the others too.
set timing_corners [list $corner $corner]
source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow load.tcl]

set clocks      {clk_core clk_div2 clk_div4 pclk}
set crossings   {{clk_core clk_div2} {clk_div2 clk_div4} {clk_core clk_div4}}

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------
# The constraints are read as after the tree, so that every clock is propagated.
set ::clock_tree_built 1
read_stage $stage
set_propagated_clock [all_clocks]

# Sign-off writes its parasitics as SS.spef, TT.spef and FF.spef into one folder.
if {$spef_dir ne ""} {
    read_spef -corner $corner [file join $spef_dir $corner.spef]
    set parasitics "sign-off SPEF from $spef_dir"
} elseif {$stage in {cts}} {
    estimate_parasitics -placement
    set parasitics "placement estimate"
} else {
    set spef [stage_file $stage clock_report.spef]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef -corner $corner $spef
    set parasitics "extracted from the routed wires"
}

# ----------------------------------------------------------------------------
# Register and memory clock arrivals
# ----------------------------------------------------------------------------
# An arrival is the midpoint of the early and late arrival of the rising edge
# at a clock pin, so the derates cancel, as in the port budgets. Clock gates
# are not registers of the tree and are left out. The memory views carry no
# macro flag, so memories are told by their layout masters and kept apart.
proc plain {name} {
    return [string map {\\ ""} $name]
}

proc rise_arrival {pin clock} {
    with_output_to_variable text { report_arrival -scene $::corner -digits 4 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

set block    [ord::get_db_block]
set memories [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set memories [plain [$inst getName]] [$inst getName] }
}
if {![dict size $memories]} {
    error "clock report: no memory found in the layout"
}

set arrival  [dict create]
set clock_of [dict create]
set failures {}

# A register that a master clock reaches only through a generated clock shows
# no arrival of the master and is left to the generated clock.
foreach clock $clocks {
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        set name [plain [get_full_name $cell]]
        if {[dict exists $memories $name]} continue
        set gate 0
        foreach pin_out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[get_property $pin_out is_clock]} { set gate 1 }
        }
        if {$gate} continue
        set time [rise_arrival $pin $clock]
        if {$time eq ""} continue
        if {[dict exists $clock_of $name]} {
            lappend failures "$name is clocked by both [dict get $clock_of $name] and $clock"
        }
        dict set arrival $name $time
        dict set clock_of $name $clock
    }
}

set memory_arrival [dict create]
dict for {name raw_name} $memories {
    set pin [get_pins -quiet "$raw_name/$memory_clock_pin"]
    if {![llength $pin]} {
        lappend failures "memory $name has no pin $memory_clock_pin"
        continue
    }
    set found {}
    foreach clock $clocks {
        set time [rise_arrival $pin $clock]
        if {$time ne ""} { lappend found $clock $time }
    }
    if {[llength $found] != 2} {
        lappend failures "memory $name is reached by [expr {[llength $found] / 2}] clocks, not one"
        continue
    }
    dict set memory_arrival $name $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Insertion delay and skew within each clock
# ----------------------------------------------------------------------------
set figures [dict create corner $corner stage $stage parasitics $parasitics]
foreach clock $clocks {
    set times {}
    set names {}
    dict for {name time} $arrival {
        if {[dict get $clock_of $name] ne $clock} continue
        lappend times [list $time $name]
    }
    if {![llength $times]} {
        lappend failures "$clock reaches no register"
        continue
    }
    set times [lsort -real -index 0 $times]
    lassign [lindex $times 0] earliest earliest_name
    lassign [lindex $times end] latest latest_name
    dict set figures clock $clock [dict create \
        registers     [llength $times] \
        latest        $latest \
        latest_name   $latest_name \
        earliest      $earliest \
        earliest_name $earliest_name \
        mean          [mean [lmap item $times { lindex $item 0 }]]]
}

dict for {name found} $memory_arrival {
    lassign $found clock time
    dict set figures memory $name [dict create clock $clock arrival $time]
}

# Every sink's arrival is kept, so that another layout's sinks can be compared
# with it one by one.
dict set figures arrival $arrival
dict set figures clock_of $clock_of

# ----------------------------------------------------------------------------
# Clock slew at the registers
# ----------------------------------------------------------------------------
# The slowest edge at each register clock pin, rise or fall
set slowest [dict create]
foreach clock $clocks {
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set name [plain [get_full_name [get_property $pin instance]]]
        if {![dict exists $clock_of $name] || [dict get $clock_of $name] ne $clock} continue
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            lappend failures "no slew at [plain [get_full_name $pin]]"
            continue
        }
        if {![dict exists $slowest $clock] || $slew > [lindex [dict get $slowest $clock] 0]} {
            dict set slowest $clock [list $slew [plain [get_full_name $pin]]]
        }
    }
}
foreach clock $clocks {
    if {![dict exists $slowest $clock]} {
        lappend failures "no clock slew measured for $clock"
        continue
    }
    lassign [dict get $slowest $clock] slew pin
    dict set figures slew $clock [dict create slew $slew pin $pin]
}

# ----------------------------------------------------------------------------
# Skew between trees at crossing register pairs
# ----------------------------------------------------------------------------
# The launch registers behind each net are found by walking back through the
# logic in the layout database. Each net keeps the earliest and latest launch
# arrival per clock, so every pair is covered without listing it.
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
        set time [dict get $::arrival $name]
        dict set ranges [dict get $::clock_of $name] [list $time $time]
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
    dict for {launch_clock range} $ranges {
        lassign $range low high
        foreach crossing $crossings {
            if {[lsort $crossing] ne [lsort [list $launch_clock $capture_clock]]} continue
            set capture    [dict get $arrival $name]
            set difference [expr {max(abs($high - $capture), abs($capture - $low))}]
            set label      [join $crossing /]
            if {![dict exists $largest $label] || $difference > [dict get $largest $label]} {
                dict set largest $label $difference
            }
            dict incr pairs $label
        }
    }
}

foreach crossing $crossings {
    set label [join $crossing /]
    if {![dict exists $largest $label]} {
        lappend failures "no register pair between $label"
        continue
    }
    dict set figures crossing $label [dict create \
        registers  [dict get $pairs $label] \
        difference [dict get $largest $label]]
}

# ----------------------------------------------------------------------------
# East port registers against the mean arrival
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

foreach clock [lsort -unique [lmap name $east_registers { dict get $clock_of $name }]] {
    set average [dict get $figures clock $clock mean]
    set offsets {}
    foreach name $east_registers {
        if {[dict get $clock_of $name] ne $clock} continue
        lappend offsets [list [expr {[dict get $arrival $name] - $average}] $name]
    }
    set offsets [lsort -real -index 0 $offsets]
    lassign [lindex $offsets 0] earliest earliest_name
    lassign [lindex $offsets end] latest latest_name
    dict set figures east $clock [dict create \
        registers     [llength $offsets] \
        latest        $latest \
        latest_name   $latest_name \
        earliest      $earliest \
        earliest_name $earliest_name]
}

# ----------------------------------------------------------------------------
# Figures file
# ----------------------------------------------------------------------------
dict set figures failures $failures
set handle [open $output w]
puts $handle $figures
close $handle
puts "clock report: $corner figures written to $output, [llength $failures] faults"
