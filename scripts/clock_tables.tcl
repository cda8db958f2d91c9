# ----------------------------------------------------------------------------
# clock_tables.tcl  Clock tables of both modes against the limits
# ----------------------------------------------------------------------------
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set figure_dir [lindex $argv 0]
set corners    {SS TT FF}
set modes      {func shift}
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
set shift_skew_limit [setting SHIFT_SKEW_LIMIT  $skew_limit]
set crossing_limit   [setting CROSSING_LIMIT    80]
set east_late_limit  [setting EAST_LATE_LIMIT    0]
set east_early_limit [setting EAST_EARLY_LIMIT  47]
set slew_limit       [setting CLOCK_SLEW_LIMIT  60]
set slew_corner      TT

# ----------------------------------------------------------------------------
# Figures of each mode and corner
# ----------------------------------------------------------------------------
set failures {}
set figures  [dict create]
foreach mode $modes {
    foreach corner $corners {
        set path [file join $figure_dir ${mode}_$corner.txt]
        if {![file exists $path]} {
            puts "FAIL no $mode clock figures for $corner in $figure_dir"
            exit 1
        }
        set handle [open $path r]
        set data [read $handle]
        close $handle
        if {[catch {dict size $data}] || ![dict exists $data corner] || ![dict exists $data mode] ||
            [dict get $data corner] ne $corner || [dict get $data mode] ne $mode} {
            puts "FAIL $path does not hold the $mode figures of $corner"
            exit 1
        }
        dict set figures $mode $corner $data
        foreach failure [dict get $data failures] {
            lappend failures "$failure ($mode, $corner)"
        }
    }
}

proc figure {mode corner args} {
    if {![dict exists $::figures $mode $corner {*}$args]} { return "" }
    return [dict get $::figures $mode $corner {*}$args]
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

# Registers and memories of a clock are its sinks. The memories are added to
# the register figures here, so that a memory's arrival in the figures file
# counts in every table.
proc memories_of {mode corner clock} {
    set names {}
    set memories [figure $mode $corner memory]
    if {$memories eq ""} { return {} }
    dict for {name data} $memories {
        if {[dict get $data clock] eq $clock} { lappend names $name }
    }
    return [lsort $names]
}

proc sink_figure {mode corner clock side} {
    set times [list [figure $mode $corner clock $clock $side]]
    foreach name [memories_of $mode $corner $clock] {
        lappend times [figure $mode $corner memory $name arrival]
    }
    if {"" in $times} { return "" }
    if {$side eq "latest"} { return [tcl::mathfunc::max {*}$times] }
    return [tcl::mathfunc::min {*}$times]
}

# ----------------------------------------------------------------------------
# Sinks against the netlist
# ----------------------------------------------------------------------------
# Every register and memory of the netlist must have a clock arrival.
set first [lindex $corners 0]
puts "Parasitics: [figure func $first parasitics] ([figure func $first stage]), one mode and corner a session"

heading "Sinks with a clock arrival, against the netlist"
puts [format "%-20s %9s%8s%8s%8s  %s" sinks netlist {*}$corners verdict]
foreach mode $modes {
    foreach kind {registers memories} {
        set netlist [figure $mode $first netlist $kind]
        set values  {}
        set verdict PASS
        foreach corner $corners {
            set count [dict size [figure $mode $corner [expr {$kind eq "registers" ? "arrival" : "memory"}]]]
            lappend values $count
            if {$netlist eq "" || $count != $netlist || [figure $mode $corner netlist $kind] ne $netlist} {
                set verdict FAIL
                lappend failures "[expr {$netlist eq "" ? "?" : $netlist - $count}] of $netlist $kind have no clock arrival ($mode, $corner)"
            }
        }
        puts [format "%-20s %9s%8d%8d%8d  %s" "$mode $kind" $netlist {*}$values $verdict]
    }
}

# ----------------------------------------------------------------------------
# Insertion delay and skew within each clock
# ----------------------------------------------------------------------------
heading "Insertion delay to the latest sink, registers and memories (ps)"
puts [format "%-20s %9s%8s%8s%8s %7s  %s" clock sinks {*}$corners limit verdict]
foreach clock $clocks {
    set values  [lmap corner $corners { sink_figure func $corner $clock latest }]
    set limit   [expr {[dict exists $insertion_limit $clock] ? [dict get $insertion_limit $clock] : ""}]
    set sinks   [expr {[figure func $first clock $clock registers] + [llength [memories_of func $first $clock]]}]
    set verdict PASS
    foreach corner $corners value $values {
        if {$value eq ""} {
            set verdict FAIL
            lappend failures "$clock has no latest sink ($corner)"
        } elseif {$limit ne "" && $value > $limit} {
            set verdict FAIL
            lappend failures [format "%s insertion %.1f ps over %s ps (%s)" $clock $value $limit $corner]
        }
    }
    puts [format "%-20s %9s%s %7s  %s" $clock $sinks [cells $values] \
        [expr {$limit eq "" ? "-" : $limit}] $verdict]
}

heading "Insertion delay to the earliest sink (ps)"
puts [format "%-20s %9s%8s%8s%8s" clock sinks {*}$corners]
foreach clock $clocks {
    set sinks [expr {[figure func $first clock $clock registers] + [llength [memories_of func $first $clock]]}]
    puts [format "%-20s %9s%s" $clock $sinks [cells [lmap corner $corners { sink_figure func $corner $clock earliest }]]]
}

heading "Mean register arrival (ps)"
puts [format "%-20s %9s%8s%8s%8s" clock registers {*}$corners]
foreach clock $clocks {
    puts [format "%-20s %9s%s" $clock [figure func $first clock $clock registers] \
        [cells [lmap corner $corners { figure func $corner clock $clock mean }]]]
}

heading "Skew within each clock, registers and memories (ps)"
puts [format "%-20s %9s%8s%8s%8s %7s  %s" clock sinks {*}$corners limit verdict]
foreach clock $clocks {
    set values  {}
    set verdict PASS
    foreach corner $corners {
        set latest   [sink_figure func $corner $clock latest]
        set earliest [sink_figure func $corner $clock earliest]
        if {$latest eq "" || $earliest eq ""} {
            lappend values ""
            set verdict FAIL
            lappend failures "no skew within $clock ($corner)"
            continue
        }
        set skew [expr {$latest - $earliest}]
        lappend values $skew
        if {$skew > $skew_limit} {
            set verdict FAIL
            lappend failures [format "%s skew %.1f ps over %s ps (%s)" $clock $skew $skew_limit $corner]
        }
    }
    set sinks [expr {[figure func $first clock $clock registers] + [llength [memories_of func $first $clock]]}]
    puts [format "%-20s %9s%s %7s  %s" $clock $sinks [cells $values] $skew_limit $verdict]
}

heading "Skew within each clock, registers alone (ps)"
puts [format "%-20s %9s%8s%8s%8s" clock registers {*}$corners]
foreach clock $clocks {
    set values [lmap corner $corners {
        set latest   [figure func $corner clock $clock latest]
        set earliest [figure func $corner clock $clock earliest]
        expr {$latest eq "" || $earliest eq "" ? "" : $latest - $earliest}
    }]
    puts [format "%-20s %9s%s" $clock [figure func $first clock $clock registers] [cells $values]]
}

# ----------------------------------------------------------------------------
# Clock slew at the registers
# ----------------------------------------------------------------------------
# The limit holds at the typical corner, and the other corners are only shown.
proc slew_row {mode clock} {
    set values  [lmap corner $::corners { figure $mode $corner slew $clock slew }]
    set verdict PASS
    foreach corner $::corners value $values {
        if {$value eq ""} {
            set verdict FAIL
            lappend ::failures "no clock slew for $clock ($mode, $corner)"
        } elseif {$corner eq $::slew_corner && $value > $::slew_limit} {
            set verdict FAIL
            lappend ::failures [format "%s clock slew %.1f ps at %s, over %s ps (%s)" $clock $value \
                [figure $mode $corner slew $clock pin] $::slew_limit $corner]
        }
    }
    puts [format "%-20s %9s%s %7s  %s" $clock [figure $mode [lindex $::corners 0] clock $clock registers] \
        [cells $values] "$::slew_limit $::slew_corner" $verdict]
}

heading "Clock slew at the registers, slowest pin (ps)"
puts [format "%-20s %9s%8s%8s%8s %7s  %s" clock registers {*}$corners limit verdict]
foreach clock $clocks { slew_row func $clock }

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------
heading "Memory clock pins against the register mean (ps)"
puts [format "%-44s %-9s%8s%8s%8s" memory clock {*}$corners]
set memory_names [lsort [dict keys [figure func $first memory]]]
if {![llength $memory_names]} {
    lappend failures "no memory clock pin measured"
}
foreach name $memory_names {
    set clock [figure func $first memory $name clock]
    set values {}
    foreach corner $corners {
        set time [figure func $corner memory $name arrival]
        set mean [figure func $corner clock $clock mean]
        if {$time eq "" || $mean eq ""} {
            lappend values ""
            lappend failures "memory $name has no arrival against $clock ($corner)"
            continue
        }
        lappend values [expr {$time - $mean}]
    }
    puts [format "%-44s %-9s%s" $name $clock [cells $values]]
}

# ----------------------------------------------------------------------------
# Registers at the memory pins
# ----------------------------------------------------------------------------
# A memory pin and a register on another clock form a crossing and are held to
# the crossing limit; on the same clock they are held to the skew limit. Each
# row takes the largest difference of any memory of its class.
heading "Memory pins against their registers, largest difference (ps)"
puts [format "%-52s %5s%8s%8s%8s %7s  %s" "registers and memory pins" pairs {*}$corners limit verdict]
set class_names {address address write_data {write data} enable enable read_data {read data}}
set rows [dict create]
foreach corner $corners {
    foreach name $memory_names {
        set memory_clock [figure func $corner memory $name clock]
        set master       [figure func $corner memory $name master]
        set time         [figure func $corner memory $name arrival]
        set entries      [figure func $corner memory $name pairs]
        if {$time eq "" || ![llength $entries]} {
            lappend failures "memory $name has no register pairs ($corner)"
            continue
        }
        foreach entry $entries {
            lassign $entry direction class register_clock low high count
            set pin_name [dict get $class_names $class]
            if {$direction eq "to"} {
                set label "$register_clock -> $memory_clock $master $pin_name"
            } else {
                set label "$memory_clock $master $pin_name -> $register_clock"
            }
            set difference [expr {max(abs($high - $time), abs($time - $low))}]
            dict set rows $label clocks [list $register_clock $memory_clock]
            if {$corner eq $first} { dict set rows $label pairs $name $count }
            if {![dict exists $rows $label $corner] || $difference > [lindex [dict get $rows $label $corner] 0]} {
                dict set rows $label $corner [list $difference $name]
            }
        }
    }
}
if {![dict size $rows]} {
    lappend failures "no register pair at any memory pin"
}
foreach label [lsort [dict keys $rows]] {
    lassign [dict get $rows $label clocks] register_clock memory_clock
    set crossing [expr {$register_clock ne $memory_clock}]
    set limit    [expr {$crossing ? $crossing_limit : $skew_limit}]
    set pairs    [expr {[dict exists $rows $label pairs] ? [tcl::mathop::+ {*}[dict values [dict get $rows $label pairs]]] : 0}]
    set values   {}
    set verdict  PASS
    foreach corner $corners {
        if {![dict exists $rows $label $corner]} {
            lappend values ""
            set verdict FAIL
            lappend failures "no pair $label ($corner)"
            continue
        }
        lassign [dict get $rows $label $corner] difference name
        lappend values $difference
        if {$difference > $limit} {
            set verdict FAIL
            lappend failures [format "memory pins %s: %s differs by %.1f ps from its registers, over %s ps (%s)" \
                $label $name $difference $limit $corner]
        }
    }
    puts [format "%-52s %5s%s %7s  %s" $label $pairs [cells $values] $limit $verdict]
}

# ----------------------------------------------------------------------------
# Skew between trees at crossing register pairs
# ----------------------------------------------------------------------------
heading "Largest difference at crossing register pairs (ps)"
puts [format "%-20s %9s%8s%8s%8s %7s  %s" clocks captures {*}$corners limit verdict]
foreach label $crossings {
    set values  [lmap corner $corners { figure func $corner crossing $label difference }]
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
    puts [format "%-20s %9s%s %7s  %s" $label [figure func $first crossing $label registers] [cells $values] $crossing_limit $verdict]
}

# ----------------------------------------------------------------------------
# East port registers against the mean arrival
# ----------------------------------------------------------------------------
heading "East port registers against the register mean (ps)"
puts [format "%-20s %9s%8s%8s%8s %7s  %s" offset registers {*}$corners limit verdict]
set east_clocks [lsort -unique [concat {*}[lmap corner $corners { dict keys [figure func $corner east] }]]]
if {![llength $east_clocks]} {
    lappend failures "no east port register measured"
}
foreach clock $east_clocks {
    foreach side {latest earliest} limit [list $east_late_limit -$east_early_limit] {
        set values  [lmap corner $corners { figure func $corner east $clock $side }]
        set verdict PASS
        foreach corner $corners value $values {
            if {$value eq ""} {
                set verdict FAIL
                lappend failures "no east register of $clock measured ($corner)"
                continue
            }
            set name [figure func $corner east $clock ${side}_name]
            if {$side eq "latest" && $value > $limit} {
                set verdict FAIL
                lappend failures [format "east register %s is clocked %.1f ps after the %s mean (%s)" $name $value $clock $corner]
            } elseif {$side eq "earliest" && $value < $limit} {
                set verdict FAIL
                lappend failures [format "east register %s is clocked %.1f ps before the %s mean (%s)" $name [expr {-$value}] $clock $corner]
            }
        }
        puts [format "%-20s %9s%s %7s  %s" "$clock $side" [figure func $first east $clock registers] [cells $values] $limit $verdict]
    }
}

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# scan_clk reaches every register and memory through both root muxes. Its
# insertion delay is shown, and its skew over all sinks is held to the limit.
heading "Scan shift, scan_clk at every register and memory (ps)"
puts [format "%-34s %9s%8s%8s%8s %7s  %s" figure sinks {*}$corners limit verdict]
set shift_sinks [expr {[figure shift $first clock scan_clk registers] + [llength [memories_of shift $first scan_clk]]}]
set latest   [lmap corner $corners { sink_figure shift $corner scan_clk latest }]
set earliest [lmap corner $corners { sink_figure shift $corner scan_clk earliest }]
set mean     [lmap corner $corners { figure shift $corner clock scan_clk mean }]
puts [format "%-34s %9s%s" "insertion to the latest sink" $shift_sinks [cells $latest]]
puts [format "%-34s %9s%s" "insertion to the earliest sink" $shift_sinks [cells $earliest]]
puts [format "%-34s %9s%s" "mean register arrival" [figure shift $first clock scan_clk registers] [cells $mean]]
set values  {}
set verdict PASS
foreach corner $corners high $latest low $earliest {
    if {$high eq "" || $low eq ""} {
        lappend values ""
        set verdict FAIL
        lappend failures "no scan_clk skew (shift, $corner)"
        continue
    }
    set skew [expr {$high - $low}]
    lappend values $skew
    if {$skew > $shift_skew_limit} {
        set verdict FAIL
        lappend failures [format "scan_clk skew %.1f ps over %s ps (shift, %s)" $skew $shift_skew_limit $corner]
    }
}
puts [format "%-34s %9s%s %7s  %s" "skew, registers and memories" $shift_sinks [cells $values] $shift_skew_limit $verdict]

foreach corner $corners {
    set released [figure shift $corner released]
    if {[llength $released]} {
        puts "gate pins set to 0 for the session at $corner: [join $released {, }]"
    }
}

heading "Scan shift, scan_clk by root mux (ps)"
puts [format "%-44s %9s%8s%8s%8s" "root and figure" sinks {*}$corners]
foreach root [lsort [dict keys [figure shift $first root]]] {
    foreach side {earliest mean latest} {
        puts [format "%-44s %9s%s" "$root $side" [figure shift $first root $root sinks] \
            [cells [lmap corner $corners { figure shift $corner root $root $side }]]]
    }
}

heading "Scan shift, clock slew at the registers, slowest pin (ps)"
puts [format "%-20s %9s%8s%8s%8s %7s  %s" clock registers {*}$corners limit verdict]
slew_row shift scan_clk

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts ""
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    exit 1
}
puts "PASS clock report: sinks, insertion, skew, clock slew, memory pins, crossings and east registers\
 within limits at [join $corners {, }], and scan_clk skew in shift"
