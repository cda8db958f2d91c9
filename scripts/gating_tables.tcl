# ----------------------------------------------------------------------------
# gating_tables.tcl  Clock-gating checks of all corners against the margin
# ----------------------------------------------------------------------------
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set figure_dir [lindex $argv 0]
set corners    {SS TT FF}
set mode       func
set path_corner SS

# Slack that every gating check must keep (ps)
set margin [setting GATING_MARGIN 0]

# ----------------------------------------------------------------------------
# Figures of each corner
# ----------------------------------------------------------------------------
set failures {}
set figures  [dict create]
foreach corner $corners {
    set path [file join $figure_dir ${mode}_$corner.txt]
    if {![file exists $path]} {
        puts "FAIL no gating figures for $corner in $figure_dir"
        exit 1
    }
    set handle [open $path r]
    set data [read $handle]
    close $handle
    if {[catch {dict size $data}] || ![dict exists $data corner] || ![dict exists $data mode] ||
        [dict get $data corner] ne $corner || [dict get $data mode] ne $mode ||
        ![dict exists $data gates] || ![dict exists $data checks] || ![dict exists $data paths]} {
        puts "FAIL $path does not hold the $mode gating figures of $corner"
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

proc cells {values format} {
    set text ""
    foreach value $values {
        if {$value eq ""} {
            append text [format %8s -]
        } else {
            append text [format $format $value]
        }
    }
    return $text
}

set first [lindex $corners 0]
set gates [figure $first gates]
puts "Parasitics: [figure $first parasitics] ([figure $first stage]), $mode mode, one corner a session"

# ----------------------------------------------------------------------------
# Gates with a check
# ----------------------------------------------------------------------------
# Every inferred gate must have a setup and a hold check at its enable pin in
# every corner.
puts ""
puts "Inferred clock gates with a gating check at the enable pin"
puts [format "%-12s %7s%8s%8s%8s  %s" check gates {*}$corners verdict]
foreach check {setup hold} {
    set values  {}
    set verdict PASS
    foreach corner $corners {
        set count [dict size [figure $corner checks $check]]
        lappend values $count
        if {[figure $corner gates] != $gates} {
            set verdict FAIL
            lappend failures "[figure $corner gates] inferred gates at $corner, $gates at $first"
        } elseif {$count != $gates} {
            set verdict FAIL
            lappend failures "[expr {$gates - $count}] of $gates inferred gates have no $check check ($corner)"
        }
    }
    puts [format "%-12s %7s%s  %s" $check $gates [cells $values %8d] $verdict]
}

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------
puts ""
puts "Worst gating slack, enable pin against the gate's clock pin (ps)"
puts [format "%-12s %7s%8s%8s%8s %7s  %s" check gates {*}$corners margin verdict]
foreach check {setup hold} {
    set values  {}
    set verdict PASS
    foreach corner $corners {
        set slacks [figure $corner checks $check]
        if {![dict size $slacks]} {
            lappend values ""
            set verdict FAIL
            lappend failures "no $check check ($corner)"
            continue
        }
        set worst [lrange [lsort -real -stride 2 -index 1 $slacks] 0 1]
        lassign $worst gate slack
        lappend values $slack
        if {$slack < $margin} {
            set verdict FAIL
            lappend failures [format "%s slack %.1f ps at %s is below the margin of %s ps (%s)" \
                $check $slack $gate $margin $corner]
        }
    }
    puts [format "%-12s %7s%s %7s  %s" $check $gates [cells $values %8.1f] $margin $verdict]
}

# ----------------------------------------------------------------------------
# Worst enable paths
# ----------------------------------------------------------------------------
set worst_paths [figure $path_corner paths setup]
puts ""
puts "Worst setup paths to the enable pins at $path_corner, one a gate (ps)"
puts [format "%8s  %-44s %-16s %-9s %s" slack "start point" gate launch capture]
if {![llength $worst_paths]} {
    lappend failures "no setup path to an enable pin ($path_corner)"
}
foreach entry $worst_paths {
    lassign $entry slack start gate launch capture
    puts [format "%8.1f  %-44s %-16s %-9s %s" $slack $start $gate $launch $capture]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts ""
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "PASS gating report: $gates inferred gates each with a setup and a hold check at [join $corners {, }],\
    no slack below $margin ps"
