# ----------------------------------------------------------------------------
# gating_report.tcl  Clock-gating checks of one corner
# ----------------------------------------------------------------------------
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set stage       [setting GATING_STAGE final]
set spef_dir    [setting GATING_SPEF_DIR ""]
set corner      [setting GATING_CORNER ""]
set output      [setting GATING_FIGURES ""]
set path_count  [setting GATING_PATHS 5]
set mode        func

if {$corner ni {SS TT FF}} {
    error "gating report: GATING_CORNER is '$corner', not SS, TT or FF"
}
if {$output eq ""} {
    error "gating report: GATING_FIGURES names no file"
}

# One corner a session, as in the clock report
set timing_corners [list $corner $corner]
source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow load.tcl]
set spef [setting GATING_SPEF [file join [file dirname $output] $corner.spef]]

# The kit's clock gates take their enable at ENA, against CLK. Their test
# enable SE is held by scan_en in function and has no check there.
set enable_pin ENA

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_stage $stage
set_propagated_clock [all_clocks]

if {$spef_dir ne ""} {
    read_spef -corner $corner [file join $spef_dir $corner.spef]
    set parasitics "sign-off SPEF from $spef_dir"
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef -corner $corner $spef
    set parasitics "extracted from the routed wires"
}

# ----------------------------------------------------------------------------
# Inferred clock gates
# ----------------------------------------------------------------------------
# Every clock gate of the layout but the clock dividers' own
proc plain {name} {
    return [string map {\\ ""} $name]
}

set failures {}
set gates    [dict create]
set enables  {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set cells  [get_lib_cells -quiet */$master]
    if {![llength $cells] || ![get_property [lindex $cells 0] is_clock_gate]} continue
    set name [plain [$inst getName]]
    if {$name in $divider_gates} continue
    set pin [get_pins -quiet "[$inst getName]/$enable_pin"]
    set clock_pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { lappend clock_pins "$name/[[$iterm getMTerm] getName]" }
    }
    if {![llength $pin] || [llength $clock_pins] != 1} {
        lappend failures "clock gate $name ($master) has no pin $enable_pin or not one clock pin"
        continue
    }
    dict set gates $name [lindex $clock_pins 0]
    lappend enables $pin
}
if {![dict size $gates]} {
    error "gating report: no inferred clock gate found in the layout"
}

# ----------------------------------------------------------------------------
# Gating checks at the enable pins
# ----------------------------------------------------------------------------
# The worst path to each enable pin, setup and hold. A path counts as the
# gate's check only when it is required at that gate's own clock pin.
proc clock_name {clock} {
    if {[catch {get_name $clock} name] || $name eq ""} { return "-" }
    return $name
}

proc start_name {pin} {
    set name [plain [get_full_name $pin]]
    if {[get_property $pin is_port]} { return $name }
    return [string range $name 0 [expr {[string last / $name] - 1}]]
}

set checks [dict create setup [dict create] hold [dict create]]
set paths  [dict create setup {} hold {}]
foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -to $enables -path_delay $delay -group_path_count [expr {[dict size $gates] + 1}] \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
        set endpoint [plain [get_full_name [get_property $end endpoint]]]
        set gate     [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]
        set clock_pin [get_property $end endpoint_clock_pin]
        if {![dict exists $gates $gate] || $clock_pin eq "" ||
            [plain [get_full_name $clock_pin]] ne [dict get $gates $gate]} {
            lappend failures "$check check at $endpoint is not against the gate's clock pin"
            continue
        }
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} {
            lappend failures "$check check at $endpoint has no slack ($slack)"
            continue
        }
        if {[dict exists $checks $check $gate] && [dict get $checks $check $gate] <= $slack} continue
        dict set checks $check $gate $slack
        dict lappend paths $check [list $slack [start_name [get_property $end startpoint]] $gate \
            [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]]]
    }
}

# The worst paths of each check, one a gate
foreach check {setup hold} {
    set worst [lrange [lsort -real -index 0 [dict get $paths $check]] 0 [expr {$path_count - 1}]]
    dict set paths $check $worst
}

# ----------------------------------------------------------------------------
# Figures file
# ----------------------------------------------------------------------------
set figures [dict create corner $corner mode $mode stage $stage parasitics $parasitics \
    gates [dict size $gates] checks $checks paths $paths failures $failures]
set handle [open $output w]
puts $handle $figures
close $handle
puts "gating report: $mode $corner figures written to $output,\
    [dict size [dict get $checks setup]] setup and [dict size [dict get $checks hold]] hold checks\
    of [dict size $gates] gates, [llength $failures] faults"
