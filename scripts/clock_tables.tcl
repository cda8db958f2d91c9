# ----------------------------------------------------------------------------
# clock_tables.tcl  Clock tables of three corners against the limits
# ----------------------------------------------------------------------------
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set figure_dir [lindex $argv 0]
set corners    {SS TT FF}
set clocks     {clk_core clk_div2 clk_div4 pclk}
set crossings  {clk_core/clk_div2 clk_div2/clk_div4 clk_core/clk_div4}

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
set slew_limit       [setting CLOCK_SLEW_LIMIT  60]
set shift_limit      [setting SHIFT_LIMIT        8]

# Start sinks are compared with the same figures of a reference layout where
# its folder is given. A start sink may move by the hold uncertainty of its
# clock at most, 8 ps, which the constraints already set aside for the tree.
set reference_dir    [setting CLOCK_REFERENCE_DIR ""]
set shift_corners    {SS FF}
set slew_corner      TT

# ----------------------------------------------------------------------------
# Figures of each corner
# ----------------------------------------------------------------------------
set failures {}
set figures  [dict create]
foreach corner $corners {
    set path [file join $figure_dir $corner.txt]
    if {![file exists $path]} {
        puts "FAIL no clock figures for $corner in $figure_dir"
        exit 1
    }
    set handle [open $path r]
    set data [read $handle]
    close $handle
    if {[catch {dict size $data}] || [dict get $data corner] ne $corner} {
        puts "FAIL $path does not hold the figures of $corner"
        exit 1
    }
    dict set figures $corner $data
    foreach failure [dict get $data failures] {
        lappend failures "$failure ($corner)"
    }
}

proc figure {corner args} {
    if {![dict exists $::figures $corner {*}$args]} { return "" }
    return [dict get $::figures $corner {*}$args]
}

proc cells {values} {
    set text ""
    foreach value $values {
        if {$value eq ""} {
            append text [format %8s -]
        } else {
            append text [format %8.1f $value]
        }
    }
    return $text
}

proc heading {title} {
    puts ""
    puts $title
}

set first [lindex $corners 0]
set stage [figure $first stage]
puts "Parasitics: [figure $first parasitics] ($stage), one corner a session"

# ----------------------------------------------------------------------------
# Insertion delay and skew within each clock
# ----------------------------------------------------------------------------
heading "Insertion delay to the latest register (ps)"
puts [format "%-20s %9s%8s%8s%8s %7s  %s" clock registers {*}$corners limit verdict]
foreach clock $clocks {
    set values  [lmap corner $corners { figure $corner clock $clock latest }]
    set limit   [expr {[dict exists $insertion_limit $clock] ? [dict get $insertion_limit $clock] : ""}]
    set verdict PASS
    foreach corner $corners value $values {
        if {$value eq ""} {
            set verdict FAIL
            lappend failures "$clock has no latest register ($corner)"
        } elseif {$limit ne "" && $value > $limit} {
            set verdict FAIL
            lappend failures [format "%s insertion %.1f ps over %s ps (%s)" $clock $value $limit $corner]
        }
    }
    puts [format "%-20s %9s%s %7s  %s" $clock [figure $first clock $clock registers] [cells $values] \
        [expr {$limit eq "" ? "-" : $limit}] $verdict]
}

heading "Insertion delay to the earliest register (ps)"
puts [format "%-20s %9s%8s%8s%8s" clock registers {*}$corners]
foreach clock $clocks {
    puts [format "%-20s %9s%s" $clock [figure $first clock $clock registers] \
        [cells [lmap corner $corners { figure $corner clock $clock earliest }]]]
}

heading "Mean register arrival (ps)"
puts [format "%-20s %9s%8s%8s%8s" clock registers {*}$corners]
foreach clock $clocks {
    puts [format "%-20s %9s%s" $clock [figure $first clock $clock registers] \
        [cells [lmap corner $corners { figure $corner clock $clock mean }]]]
}

heading "Skew within each clock, registers (ps)"
puts [format "%-20s %9s%8s%8s%8s %7s  %s" clock registers {*}$corners limit verdict]
foreach clock $clocks {
    set values  {}
    set verdict PASS
    foreach corner $corners {
        set latest   [figure $corner clock $clock latest]
        set earliest [figure $corner clock $clock earliest]
        if {$latest eq "" || $earliest eq ""} {
            lappend values ""
            set verdict FAIL
            continue
        }
        set skew [expr {$latest - $earliest}]
        lappend values $skew
        if {$skew > $skew_limit} {
            set verdict FAIL
            lappend failures [format "%s skew %.1f ps over %s ps (%s)" $clock $skew $skew_limit $corner]
        }
    }
    puts [format "%-20s %9s%s %7s  %s" $clock [figure $first clock $clock registers] [cells $values] $skew_limit $verdict]
}

# ----------------------------------------------------------------------------
# Clock slew at the registers
# ----------------------------------------------------------------------------
# The limit holds at the typical corner, and the other corners are only shown.
heading "Clock slew at the registers, slowest pin (ps)"
puts [format "%-20s %9s%8s%8s%8s %7s  %s" clock registers {*}$corners limit verdict]
foreach clock $clocks {
    set values  [lmap corner $corners { figure $corner slew $clock slew }]
    set verdict PASS
    foreach corner $corners value $values {
        if {$value eq ""} {
            set verdict FAIL
            lappend failures "no clock slew for $clock ($corner)"
        } elseif {$corner eq $slew_corner && $value > $slew_limit} {
            set verdict FAIL
            lappend failures [format "%s clock slew %.1f ps at %s, over %s ps (%s)" $clock $value \
                [figure $corner slew $clock pin] $slew_limit $corner]
        }
    }
    puts [format "%-20s %9s%s %7s  %s" $clock [figure $first clock $clock registers] [cells $values] \
        "$slew_limit $slew_corner" $verdict]
}

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------
# Each memory is shown against the mean of its own clock's registers. The
# spread of each clock with its memories is held to the skew limit too.
heading "Memory clock pins against the register mean (ps)"
puts [format "%-44s %-9s%8s%8s%8s" memory clock {*}$corners]
set memory_names [lsort [dict keys [figure $first memory]]]
if {![llength $memory_names]} {
    lappend failures "no memory clock pin measured"
}
foreach name $memory_names {
    set clock [figure $first memory $name clock]
    set values {}
    foreach corner $corners {
        set time [figure $corner memory $name arrival]
        set mean [figure $corner clock $clock mean]
        if {$time eq "" || $mean eq ""} {
            lappend values ""
            lappend failures "memory $name has no arrival against $clock ($corner)"
            continue
        }
        lappend values [expr {$time - $mean}]
    }
    puts [format "%-44s %-9s%s" $name $clock [cells $values]]
}

heading "Skew within each clock, memories included (ps)"
puts [format "%-20s %9s%8s%8s%8s %7s  %s" clock memories {*}$corners limit verdict]
foreach clock $clocks {
    set names {}
    foreach name $memory_names {
        if {[figure $first memory $name clock] eq $clock} { lappend names $name }
    }
    if {![llength $names]} continue
    set values  {}
    set verdict PASS
    foreach corner $corners {
        set times [list [figure $corner clock $clock latest] [figure $corner clock $clock earliest]]
        foreach name $names { lappend times [figure $corner memory $name arrival] }
        if {"" in $times} {
            lappend values ""
            set verdict FAIL
            continue
        }
        set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        lappend values $skew
        if {$skew > $skew_limit} {
            set verdict FAIL
            lappend failures [format "%s skew with memories %.1f ps over %s ps (%s)" $clock $skew $skew_limit $corner]
        }
    }
    puts [format "%-20s %9d%s %7s  %s" $clock [llength $names] [cells $values] $skew_limit $verdict]
}

# ----------------------------------------------------------------------------
# Skew between trees at crossing register pairs
# ----------------------------------------------------------------------------
heading "Largest difference at crossing register pairs (ps)"
puts [format "%-20s %9s%8s%8s%8s %7s  %s" clocks captures {*}$corners limit verdict]
foreach label $crossings {
    set values  [lmap corner $corners { figure $corner crossing $label difference }]
    set verdict PASS
    foreach corner $corners value $values {
        if {$value eq ""} {
            set verdict FAIL
            lappend failures "no register pair between $label ($corner)"
        } elseif {$value > $crossing_limit} {
            set verdict FAIL
            lappend failures [format "%s differ by %.1f ps at crossing registers, over %s ps (%s)" $label $value $crossing_limit $corner]
        }
    }
    puts [format "%-20s %9s%s %7s  %s" $label [figure $first crossing $label registers] [cells $values] $crossing_limit $verdict]
}

# ----------------------------------------------------------------------------
# East port registers against the mean arrival
# ----------------------------------------------------------------------------
heading "East port registers against the register mean (ps)"
puts [format "%-20s %9s%8s%8s%8s %7s  %s" offset registers {*}$corners limit verdict]
set east_clocks [lsort -unique [concat {*}[lmap corner $corners { dict keys [figure $corner east] }]]]
if {![llength $east_clocks]} {
    lappend failures "no east port register measured"
}
foreach clock $east_clocks {
    foreach side {latest earliest} limit [list $east_late_limit -$east_early_limit] {
        set values  [lmap corner $corners { figure $corner east $clock $side }]
        set verdict PASS
        foreach corner $corners value $values {
            if {$value eq ""} {
                set verdict FAIL
                lappend failures "no east register of $clock measured ($corner)"
                continue
            }
            set name [figure $corner east $clock ${side}_name]
            if {$side eq "latest" && $value > $limit} {
                set verdict FAIL
                lappend failures [format "east register %s is clocked %.1f ps after the %s mean (%s)" $name $value $clock $corner]
            } elseif {$side eq "earliest" && $value < $limit} {
                set verdict FAIL
                lappend failures [format "east register %s is clocked %.1f ps before the %s mean (%s)" $name [expr {-$value}] $clock $corner]
            }
        }
        puts [format "%-20s %9s%s %7s  %s" "$clock $side" [figure $first east $clock registers] [cells $values] $limit $verdict]
    }
}

# ----------------------------------------------------------------------------
# Start sinks against the reference layout
# ----------------------------------------------------------------------------
# Every register and memory clock pin of the reference layout that this layout
# still has is compared by name. A sink of the reference that is gone is
# counted and shown, because a change may remove registers.
proc sink_arrivals {data} {
    set sinks [dict create]
    dict for {name time} [dict get $data arrival] {
        dict set sinks $name [list [dict get $data clock_of $name] $time]
    }
    dict for {name memory} [dict get $data memory] {
        dict set sinks $name [list [dict get $memory clock] [dict get $memory arrival]]
    }
    return $sinks
}

if {$reference_dir ne ""} {
    heading "Start sink arrival shift against $reference_dir (ps)"
    puts [format "%-20s %9s %7s %9s %9s %7s  %-8s %s" clock corner sinks gone worst limit verdict sink]
    foreach corner $shift_corners {
        set path [file join $reference_dir $corner.txt]
        if {![file exists $path]} {
            lappend failures "no reference clock figures for $corner in $reference_dir"
            continue
        }
        set handle [open $path r]
        set reference [read $handle]
        close $handle
        if {[catch {dict size $reference}] || [dict get $reference corner] ne $corner ||
                ![dict exists $reference arrival] || ![dict exists $figures $corner arrival]} {
            lappend failures "$path or this layout's $corner figures hold no sink arrivals"
            continue
        }
        set before [sink_arrivals $reference]
        set after  [sink_arrivals [dict get $figures $corner]]
        foreach clock $clocks {
            set compared 0
            set gone     0
            set worst    ""
            set worst_name ""
            dict for {name entry} $before {
                lassign $entry sink_clock time
                if {$sink_clock ne $clock} continue
                if {![dict exists $after $name]} {
                    incr gone
                    continue
                }
                lassign [dict get $after $name] new_clock new_time
                if {$new_clock ne $clock} {
                    lappend failures "start sink $name moved from $clock to $new_clock ($corner)"
                    continue
                }
                set shift [expr {$new_time - $time}]
                if {$worst eq "" || abs($shift) > abs($worst)} {
                    set worst $shift
                    set worst_name $name
                }
                incr compared
            }
            set verdict PASS
            if {!$compared} {
                set verdict FAIL
                lappend failures "no start sink of $clock compared ($corner)"
                puts [format "%-20s %9s %7d %9d %9s %7s  %-8s" $clock $corner 0 $gone - $shift_limit $verdict]
                continue
            }
            if {abs($worst) > $shift_limit} {
                set verdict FAIL
                lappend failures [format "start sink %s of %s shifted by %+.1f ps, beyond %s ps (%s)" \
                    $worst_name $clock $worst $shift_limit $corner]
            }
            puts [format "%-20s %9s %7d %9d %+9.1f %7s  %-8s %s" $clock $corner $compared $gone $worst \
                $shift_limit $verdict $worst_name]
        }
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
puts "PASS clock report: insertion, skew, clock slew, memories, crossings and east registers within limits at [join $corners {, }]"
if {$reference_dir ne ""} {
    puts "PASS clock report: start sinks within $shift_limit ps of $reference_dir at [join $shift_corners {, }]"
}
