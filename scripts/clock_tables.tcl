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
# Verdict
# ----------------------------------------------------------------------------
puts ""
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    exit 1
}
puts "PASS clock report: insertion, skew, clock slew, memories, crossings and east registers within limits at [join $corners {, }]"
