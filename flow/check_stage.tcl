# ----------------------------------------------------------------------------
# check_stage.tcl  Constraint, macro and supply gates of a stage
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] load.tcl]

set stage   $::env(STAGE)
set stages  {floorplan scan_swap pdn global_place scan_stitch detail_place}
set reached [lsearch $stages $stage]
if {$reached < 0} {
    error "check_stage: unknown stage $stage"
}
set failures {}

read_db [stage_file $stage $design.odb]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Any message while the constraints are read counts as a fault, so a name that
# matches nothing stops the flow.
with_output_to_variable sdc_messages { read_sdc $sdc_file }
if {[string trim $sdc_messages] ne ""} {
    lappend failures "constraints [file tail $sdc_file] gave messages:\n$sdc_messages"
}
source $platform/setRC.tcl

# Scan inputs stay open from the swap until the chains are stitched, so the
# endpoints are judged before the swap and from the stitch on. The timing graph
# is built first, so that library notes from that step are kept apart from what
# check_setup finds.
if {$stage ni {scan_swap pdn global_place}} {
    with_output_to_variable graph_messages { report_worst_slack -max }
    puts $graph_messages
    with_output_to_variable setup_messages {
        check_setup -unconstrained_endpoints -generated_clocks -loops
    }
    if {[string trim $setup_messages] ne ""} {
        lappend failures "check_setup with [file tail $sdc_file]:\n$setup_messages"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set grid   [[ord::get_db] getTech]
set grid   [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) &&
            min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
            lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
if {$stage eq "detail_place"} {
    set report [stage_file $stage check_placement.rpt]
    if {[catch { check_placement -verbose -report_file_name $report } message]} {
        lappend failures "check_placement: $message"
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
if {$reached >= [lsearch $stages pdn]} {
    set open_pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { incr open_pins }
        }
    }
    if {$open_pins} {
        lappend failures "$open_pins supply pins are on no net"
    }
}

# Between global placement and legalization cells sit off their rows and the
# grid check would count them as open, so it runs before and after.
if {$stage in {pdn detail_place}} {
    foreach net {VDD VSS} {
        if {[catch { check_power_grid -net $net } message]} {
            lappend failures "check_power_grid $net: $message"
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set mode [file rootname [file tail $sdc_file]]
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $stage $mode: $failure" }
    exit 1
}
puts "PASS $stage $mode"
