# ----------------------------------------------------------------------------
# load.tcl  Libraries, corners and stage checkpoints
# ----------------------------------------------------------------------------

set flow_dir   [file dirname [file normalize [info script]]]
set build_dir  $::env(BUILD_DIR)
set sdc_file   $::env(SDC_FILE)
set lib_dir    $platform/lib/NLDM
set lef_dir    $platform/lef

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/$queue_master.lef
read_lef $lef_dir/$small_master.lef

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# The memories have a typical view only; every corner reads it. A script that
# times one corner a session sets timing_corners before it sources this file.
if {![info exists timing_corners]} {
    set timing_corners {slow SS fast FF}
}
define_corners {*}[dict keys $timing_corners]
foreach {corner process} $timing_corners {
    foreach vt {R L} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/$queue_master.lib
    read_liberty -corner $corner $lib_dir/$small_master.lib
}

# ----------------------------------------------------------------------------
# Stage checkpoints
# ----------------------------------------------------------------------------
proc stage_file {stage name} {
    return [file join $::build_dir $stage $name]
}

proc read_stage {stage} {
    read_db [stage_file $stage $::design.odb]
    read_sdc $::sdc_file
    source $::platform/setRC.tcl
}

# Port budgets count from the register nearest the mean clock arrival, picked
# when the constraints are read. Read before any wire was estimated, the pick
# lay up to 10 ps ahead of the mean, and hold repair put delay cells on the
# east inputs. A stage therefore reads them again on its wires, and then times
# the wires again, because a load set after them is timed wrongly.
proc read_constraints_on_wires {wires} {
    read_sdc $::sdc_file
    set_propagated_clock [all_clocks]
    uplevel 1 $wires
}

proc write_stage {stage} {
    file mkdir [file join $::build_dir $stage]
    write_db [stage_file $stage $::design.odb]
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Repair sees a register or memory only where the clock reaches it. A clock
# gate that the timer does not pass leaves every sink behind it untimed
# without a word, so a stage that repairs in one clock stops on such a sink.
proc require_clock_arrivals {stage clock} {
    set scene [lindex $::timing_corners 0]
    set sinks 0
    set missing {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isSequential]} continue
        if {[string match $::clock_gate_pattern [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            incr sinks
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            sta::redirect_string_begin
            set status [catch { report_arrival -scene $scene $pin } message]
            set text [sta::redirect_string_end]
            if {$status} {
                error "$stage: no arrival report at [get_full_name $pin]: $message"
            }
            if {![regexp "\\($clock \\^\\) r \[-0-9.\]+" $text]} {
                lappend missing [string map {\\ ""} [$inst getName]]
            }
        }
    }
    if {$sinks == 0} {
        error "$stage: no register or memory found"
    }
    if {[llength $missing]} {
        puts "$stage: FAIL [llength $missing] of $sinks registers and memories have no rising $clock arrival,\
            first [join [lrange $missing 0 2] {, }]"
        error "$stage: [llength $missing] registers and memories without $clock"
    }
    puts "$stage: $clock arrives at all $sinks registers and memories"
}

# ----------------------------------------------------------------------------
# Fixed cells on rows
# ----------------------------------------------------------------------------
# Cells that must keep their place are set side by side on free sites of one
# or two rows near a point, and fixed there. A site is free when no fixed or
# firm cell, macro or hard placement blockage covers it; cells that legalization
# still moves do not count. The database calls DEF's FIXED status FIRM.
proc fixed_spans {y1 y2} {
    set block [ord::get_db_block]
    set spans {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} continue
        set box [$inst getBBox]
        if {[$box yMin] < $y2 && [$box yMax] > $y1} { lappend spans [list [$box xMin] [$box xMax]] }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] > 0} continue
        set box [$blockage getBBox]
        if {[$box yMin] < $y2 && [$box yMax] > $y1} { lappend spans [list [$box xMin] [$box xMax]] }
    }
    return $spans
}

# The free place of a given width nearest to x on the rows at one height, or
# an empty list.
proc free_place {rows width x reach} {
    lassign [[lindex $rows 0] getOrigin] - y
    set site [[[lindex $rows 0] getSite] getWidth]
    set spans [fixed_spans $y [expr {$y + [[[lindex $rows 0] getSite] getHeight]}]]
    set best {}
    foreach row $rows {
        set box [$row getBBox]
        set low  [$box xMin]
        set high [expr {[$box xMax] - $width}]
        if {$high < $low} continue
        set start [expr {$low + round(($x - $width / 2.0 - $low) / double($site)) * $site}]
        for {set step 0} {$step * $site <= $reach} {incr step} {
            foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$left < $low || $left > $high} continue
                set clear 1
                foreach span $spans {
                    if {[lindex $span 0] < $left + $width && [lindex $span 1] > $left} { set clear 0; break }
                }
                if {!$clear} continue
                set distance [expr {abs($left + $width / 2.0 - $x)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row $left] }
                break
            }
            if {$best ne ""} break
        }
    }
    return [lrange $best 1 end]
}

# Places the cells on up to row_count rows around (x, y), in DBU, with
# about equal widths on each, and fixes them.
proc place_fixed {cells x y row_count reach} {
    set block [ord::get_db_block]
    set levels [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] - row_y
        dict lappend levels $row_y $row
    }
    set ordered [lsort -integer -index 1 [lmap row_y [dict keys $levels] {
        set height [[[lindex [dict get $levels $row_y] 0] getSite] getHeight]
        list $row_y [expr {abs($row_y + $height / 2 - $y)}]
    }]]

    set loads [lrepeat $row_count 0]
    set parts [lrepeat $row_count {}]
    foreach cell [lsort -decreasing -command {apply {{a b} {
            expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}}}} $cells] {
        set lightest 0
        for {set k 1} {$k < $row_count} {incr k} {
            if {[lindex $loads $k] < [lindex $loads $lightest]} { set lightest $k }
        }
        lset loads $lightest [expr {[lindex $loads $lightest] + [[$cell getMaster] getWidth]}]
        lset parts $lightest [concat [lindex $parts $lightest] [list $cell]]
    }

    set used {}
    foreach part $parts load $loads {
        if {![llength $part]} continue
        set found {}
        foreach entry $ordered {
            set row_y [lindex $entry 0]
            if {$row_y in $used} continue
            set found [free_place [dict get $levels $row_y] $load $x $reach]
            if {[llength $found]} break
        }
        if {![llength $found]} {
            set dbu [$block getDefUnits]
            error [format "place_fixed: no free place for %d cells near %.3f %.3f um" [llength $part] \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
        lassign $found row left
        lappend used [lindex [$row getOrigin] 1]
        foreach cell $part {
            $cell setOrient [$row getOrient]
            $cell setLocation $left [lindex [$row getOrigin] 1]
            $cell setPlacementStatus FIRM
            set left [expr {$left + [[$cell getMaster] getWidth]}]
        }
    }
}
