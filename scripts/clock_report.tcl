# ----------------------------------------------------------------------------
# clock_report.tcl  Clock arrivals of one mode and corner
# ----------------------------------------------------------------------------
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set stage       [setting CLOCK_STAGE final]
set spef_dir    [setting CLOCK_SPEF_DIR ""]
set corner      [setting CLOCK_CORNER ""]
set mode        [setting CLOCK_MODE func]
set output      [setting CLOCK_FIGURES ""]
set gate_case   [setting CLOCK_GATE_CASE missing]

if {$corner ni {SS TT FF}} {
    error "clock report: CLOCK_CORNER is '$corner', not SS, TT or FF"
}
if {$mode ni {func shift}} {
    error "clock report: CLOCK_MODE is '$mode', not func or shift"
}
if {$output eq ""} {
    error "clock report: CLOCK_FIGURES names no file"
}
if {$gate_case ni {missing all}} {
    error "clock report: CLOCK_GATE_CASE is '$gate_case', not missing or all"
}

# One corner a session: with several loaded, a generated clock takes the slow
# corner's latency up to its gate at the others too.
set timing_corners [list $corner $corner]
source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow load.tcl]

if {$mode eq "func"} {
    set clocks    {clk_core clk_div2 clk_div4 pclk}
    set crossings {{clk_core clk_div2} {clk_div2 clk_div4} {clk_core clk_div4}}
} else {
    set clocks    {scan_clk}
    set crossings {}
}
set spef [setting CLOCK_SPEF [file join [file dirname $output] $corner.spef]]

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------
# The constraints are read as after the tree, so that every clock is propagated.
set ::clock_tree_built 1
read_stage $stage
set_propagated_clock [all_clocks]

foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} {
        error "clock report: $::sdc_file defines no clock $clock for mode $mode"
    }
}

# Sign-off writes its parasitics as SS.spef, TT.spef and FF.spef into one folder.
if {$spef_dir ne ""} {
    read_spef -corner $corner [file join $spef_dir $corner.spef]
    set parasitics "sign-off SPEF from $spef_dir"
} elseif {$stage in {cts}} {
    estimate_parasitics -placement
    set parasitics "placement estimate"
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef -corner $corner $spef
    set parasitics "extracted from the routed wires"
}

# ----------------------------------------------------------------------------
# Clock pins of the netlist
# ----------------------------------------------------------------------------
# Every register, clock gate and memory of the layout database is listed with
# its clock pin, so that a sink the timer leaves without a clock is counted.
# The memory views carry no macro flag, so memories are told by their layout
# masters and kept apart.
proc plain {name} {
    return [string map {\\ ""} $name]
}

proc is_gate {master} {
    if {![info exists ::gate_master($master)]} {
        set cells [get_lib_cells -quiet */$master]
        set ::gate_master($master) [expr {[llength $cells] && [get_property [lindex $cells 0] is_clock_gate]}]
    }
    return $::gate_master($master)
}

set block     [ord::get_db_block]
set registers [dict create]
set memories  [dict create]
set memory_inst [dict create]
set gates     [dict create]
set failures  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isSequential]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { lappend pins [[$iterm getMTerm] getName] }
    }
    set name [plain [$inst getName]]
    if {[llength $pins] != 1} {
        lappend failures "$name has [llength $pins] clock pins, not one"
        continue
    }
    set pin "[$inst getName]/[lindex $pins 0]"
    if {[$master isBlock]} {
        dict set memories $name $pin
        dict set memory_inst $name $inst
    } elseif {[is_gate [$master getName]]} {
        dict set gates $name $pin
    } else {
        dict set registers $name $pin
    }
}
if {![dict size $memories]} {
    error "clock report: no memory found in the layout"
}

# ----------------------------------------------------------------------------
# Clocks through the gates in shift mode
# ----------------------------------------------------------------------------
# In shift the gates' test enable is held at 1 by case analysis, and a gate
# whose test enable or enable is held so may pass no rising edge in the
# layout tool's timer. For such a gate the held pins are set to 0 in this
# session alone, so that the free pin decides, as its register does in the
# layout. The clock arc through the gate and its delay stay the same. With
# CLOCK_GATE_CASE=all every gate is treated so, which must give the same
# figures as the plain session.
proc rise_arrivals {pin} {
    with_output_to_variable text { report_arrival -scene $::corner -digits 4 [get_pins $pin] }
    set found {}
    foreach {- clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        dict set found $clock [expr {($early + $late) / 2.0}]
    }
    return $found
}

set released {}
if {$mode eq "shift"} {
    dict for {name pin} $gates {
        set cell [get_cells [lindex [split $pin /] 0]]
        set out  [get_full_name [get_pins -of_objects $cell -filter "direction == output"]]
        if {$gate_case ne "all" && [dict exists [rise_arrivals $out] scan_clk]} continue
        set held {}
        set free {}
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_full_name $input] eq [get_full_name [get_pins $pin]]} continue
            switch [sta::pin_sim_logic_value $input] {
                1       { lappend held $input }
                X       { lappend free $input }
            }
        }
        if {![llength $held] || ![llength $free]} continue
        set_case_analysis 0 $held
        foreach input $held { lappend released [plain [get_full_name $input]] }
        puts "clock report: [join [lmap input $held { plain [get_full_name $input] }] { and }] set to 0 for this session"
    }
}

# ----------------------------------------------------------------------------
# Register and memory clock arrivals
# ----------------------------------------------------------------------------
# An arrival is the midpoint of the early and late arrival of the rising edge
# at a clock pin, so the derates cancel, as in the port budgets. A register
# that a master clock reaches only through a generated clock shows no arrival
# of the master and is left to the generated clock.
proc sink_arrival {name pin} {
    set found [dict create]
    dict for {clock time} [rise_arrivals $pin] {
        if {$clock ni $::clocks} continue
        dict set found $clock $time
    }
    if {[dict size $found] == 0} {
        lappend ::failures "$name has no rising edge of [join $::clocks { or }] at its clock pin"
        return {}
    }
    if {[dict size $found] > 1} {
        lappend ::failures "$name is clocked by [join [dict keys $found] { and }]"
        return {}
    }
    return [list {*}[dict keys $found] {*}[dict values $found]]
}

set arrival  [dict create]
set clock_of [dict create]
dict for {name pin} $registers {
    set found [sink_arrival $name $pin]
    if {![llength $found]} continue
    dict set clock_of $name [lindex $found 0]
    dict set arrival  $name [lindex $found 1]
}

set memory_arrival [dict create]
dict for {name pin} $memories {
    set found [sink_arrival $name $pin]
    if {![llength $found]} continue
    dict set memory_arrival $name $found
}

# The gates' clock pins are timed as well, and are no sinks of the tree.
dict for {name pin} $gates {
    set timed 0
    foreach clock [dict keys [rise_arrivals $pin]] {
        if {$clock in $clocks} { set timed 1 }
    }
    if {!$timed} {
        lappend failures "clock gate $name has no rising edge at its clock pin"
    }
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Insertion delay and skew within each clock
# ----------------------------------------------------------------------------
set figures [dict create corner $corner mode $mode stage $stage parasitics $parasitics \
    netlist [dict create registers [dict size $registers] memories [dict size $memories] \
        gates [dict size $gates]] released $released]
foreach clock $clocks {
    set times {}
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

# ----------------------------------------------------------------------------
# Sinks by clock root
# ----------------------------------------------------------------------------
# Each sink is traced up its clock net through buffers and the gates' clock
# inputs to the first cell with more than one input, a root mux, or to a port.
# In shift both muxes pass scan_clk, and their trees are shown apart.
proc clock_root {net} {
    if {[info exists ::root_memo($net)]} { return $::root_memo($net) }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set root "port [[lindex [$net getBTerms] 0] getName]"
    } else {
        set inst   [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[is_gate [[$inst getMaster] getName]] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            lappend inputs $iterm
        }
        if {[llength $inputs] == 1} {
            set root [clock_root [[lindex $inputs 0] getNet]]
        } else {
            set root [plain [$inst getName]]
        }
    }
    set ::root_memo($net) $root
    return $root
}

proc sink_root {pin} {
    lassign [split $pin /] inst_name pin_name
    set iterm [[$::block findInst $inst_name] findITerm $pin_name]
    if {[$iterm getNet] eq "NULL"} { return "" }
    return [clock_root [$iterm getNet]]
}

set by_root [dict create]
dict for {name time} $arrival {
    dict lappend by_root [sink_root [dict get $registers $name]] $time
}
dict for {name found} $memory_arrival {
    dict lappend by_root [sink_root [dict get $memories $name]] [lindex $found 1]
}
dict for {root times} $by_root {
    set times [lsort -real $times]
    dict set figures root $root [dict create sinks [llength $times] \
        earliest [lindex $times 0] latest [lindex $times end] mean [mean $times]]
}

dict for {name found} $memory_arrival {
    lassign $found clock time
    set master [[[dict get $memory_inst $name] getMaster] getName]
    dict set figures memory $name [dict create clock $clock arrival $time master $master]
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
dict for {name clock} $clock_of {
    set pin [get_pins [dict get $registers $name]]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        lappend failures "no slew at [plain [get_full_name $pin]]"
        continue
    }
    if {![dict exists $slowest $clock] || $slew > [lindex [dict get $slowest $clock] 0]} {
        dict set slowest $clock [list $slew [plain [get_full_name $pin]]]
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
if {[llength $crossings]} {
    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        if {![dict exists $clock_of $name]} continue
        set capture_clock [dict get $clock_of $name]
        set ranges {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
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
# Registers at the memory pins
# ----------------------------------------------------------------------------
# Each memory input is walked back to the registers that launch it, and each
# output forward to the registers that capture it, through logic alone. The
# registers are kept by pin class and clock with their earliest and latest
# arrival, and the tables set them against the memory's own clock arrival.
proc launch_registers {net} {
    if {[info exists ::launch_set($net)]} { return $::launch_set($net) }
    set ::launch_set($net) {}
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set name [plain [$inst getName]]
    set found {}
    if {[dict exists $::clock_of $name]} {
        set found [list $name]
    } elseif {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            lappend found {*}[launch_registers [$iterm getNet]]
        }
        set found [lsort -unique $found]
    }
    set ::launch_set($net) $found
    return $found
}

proc capture_registers {net} {
    if {[info exists ::capture_set($net)]} { return $::capture_set($net) }
    set ::capture_set($net) {}
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [plain [$inst getName]]
        if {[dict exists $::clock_of $name]} {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK"} { lappend found $name }
        } elseif {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[capture_registers [$output getNet]]
                }
            }
        }
    }
    set found [lsort -unique $found]
    set ::capture_set($net) $found
    return $found
}

# Memory pin names by class; a pin of no class fails the report.
set pin_classes {
    address    {^addr}
    write_data {^(wd|wdata|din)}
    enable     {^(ce|we|cs|en)}
}

proc pin_class {iterm} {
    if {[$iterm isOutputSignal]} { return read_data }
    set pin [[$iterm getMTerm] getName]
    foreach {class pattern} $::pin_classes {
        if {[regexp $pattern $pin]} { return $class }
    }
    return ""
}

dict for {name pin} $memories {
    if {![dict exists $memory_arrival $name]} continue
    set inst   [dict get $memory_inst $name]
    set groups [dict create]
    set classes_seen {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set class [pin_class $iterm]
        if {$class eq ""} {
            lappend failures "memory $name pin [[$iterm getMTerm] getName] is of no known class"
            continue
        }
        if {$class ni $classes_seen} { lappend classes_seen $class }
        if {$class eq "read_data"} {
            set direction from
            set found [capture_registers $net]
        } else {
            set direction to
            set found [launch_registers $net]
        }
        foreach register $found {
            dict set groups [list $direction $class [dict get $clock_of $register]] $register 1
        }
    }
    foreach class $classes_seen {
        set found 0
        dict for {key members} $groups {
            if {[lindex $key 1] eq $class} { set found 1 }
        }
        if {!$found} {
            lappend failures "memory $name meets no register at its [string map {_ " "} $class] pins"
        }
    }
    set entries {}
    dict for {key members} $groups {
        set times [lsort -real [lmap register [dict keys $members] { dict get $arrival $register }]]
        lappend entries [list {*}$key [lindex $times 0] [lindex $times end] [llength $times]]
    }
    dict set figures memory $name pairs $entries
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

# The east port budgets hold in function only.
if {$mode eq "func"} {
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
}

# ----------------------------------------------------------------------------
# Figures file
# ----------------------------------------------------------------------------
dict set figures failures $failures
set handle [open $output w]
puts $handle $figures
close $handle
puts "clock report: $mode $corner figures written to $output, [llength $failures] faults"
