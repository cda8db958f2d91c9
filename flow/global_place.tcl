# ----------------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] load.tcl]

read_stage spare_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads

# The divider gates take scan_mode at their test enable, which the stitch
# stage holds them to, and the placer's timing repair had buffered that net
# (release 2.2's netlist at a density of 0.55), so it stays whole here.
set_dont_touch [get_nets scan_mode]
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed
unset_dont_touch [get_nets scan_mode]

# ----------------------------------------------------------------------------
# East registers
# ----------------------------------------------------------------------------
# Each fec output register and the buffers or inverters behind it, and each fec
# input register (fec_take, fec_frame_sync) and the gates ahead of it, move to
# the east core edge beside their pin; legalization follows in detailed
# placement.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDefUnits]

proc driver_chain {net} {
    set cells {}
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend cells $inst
        if {[[$inst getMaster] isSequential]} break
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $inputs] != 1} { return {} }
        set net [[lindex $inputs 0] getNet]
    }
    return $cells
}

# An input register may sit behind a gate with other inputs, such as its reset
# term, so the chain follows the one load of each net rather than single-input
# cells alone.
proc load_chain {net} {
    set cells {}
    while {$net ne "NULL" && [llength $cells] < 4} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} { return {} }
        set inst [[lindex $loads 0] getInst]
        lappend cells $inst
        if {[[$inst getMaster] isSequential]} break
        set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        if {[llength $outputs] != 1} { return {} }
        set net [[lindex $outputs 0] getNet]
    }
    return $cells
}

foreach bterm [$block getBTerms] {
    if {![string match fec_* [$bterm getName]]} continue
    if {[$bterm getIoType] eq "OUTPUT"} {
        set cells [driver_chain [$bterm getNet]]
    } else {
        set cells [load_chain [$bterm getNet]]
    }
    if {![llength $cells] || ![[[lindex $cells end] getMaster] isSequential]} {
        puts "global_place: [$bterm getName] has no register within reach of its pin"
        continue
    }
    set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
    set x [$core xMax]
    foreach inst $cells {
        set x [expr {$x - [[$inst getMaster] getWidth]}]
        $inst setLocation $x [expr {$pin_y - [[$inst getMaster] getHeight] / 2}]
    }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
file mkdir [file join $build_dir global_place]
estimate_parasitics -placement
report_worst_slack -max > [stage_file global_place slack.rpt]
report_tns -max >> [stage_file global_place slack.rpt]
report_design_area >> [stage_file global_place slack.rpt]

write_stage global_place
