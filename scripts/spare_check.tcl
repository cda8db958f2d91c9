# ----------------------------------------------------------------------------
# spare_check.tcl  Spare cells and revision ties kept in place
# ----------------------------------------------------------------------------
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl

set lef_dir $platform/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/$queue_master.lef
read_lef $lef_dir/$small_master.lef
read_db $::env(CHECK_DB)

set block    [ord::get_db_block]
set dbu      [$block getDefUnits]
set failures {}

set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [string map {\\ ""} [$inst getName]] $inst
}

# ----------------------------------------------------------------------------
# Records of the placing stages
# ----------------------------------------------------------------------------
# Each line gives a cell, its master, its place in um and its orientation, as
# the stage that fixed it left it.
set checked 0
foreach record $::env(SPARE_RECORDS) {
    if {[catch {open $record} handle]} {
        lappend failures "no record $record"
        continue
    }
    set number 0
    set lines 0
    foreach line [split [read $handle] \n] {
        incr number
        if {[string trim $line] eq "" || [string match #* $line]} continue
        lassign $line name master x y orient
        if {[llength $line] < 5 || ![string is double -strict $x] || ![string is double -strict $y]} {
            lappend failures "unparsed line $number of $record"
            continue
        }
        incr lines
        incr checked
        if {![dict exists $cells $name]} {
            lappend failures "$name is missing"
            continue
        }
        set inst [dict get $cells $name]
        set now [[$inst getMaster] getName]
        if {$now ne $master} {
            lappend failures "$name is a $now, not a $master"
        }
        lassign [$inst getLocation] at_x at_y
        if {abs($at_x - round($x * $dbu)) > 0 || abs($at_y - round($y * $dbu)) > 0 || [$inst getOrient] ne $orient} {
            lappend failures [format "%s stands at %.3f %.3f %s, not %.3f %.3f %s" $name \
                [expr {double($at_x) / $dbu}] [expr {double($at_y) / $dbu}] [$inst getOrient] $x $y $orient]
        }
        if {![$inst isFixed]} {
            lappend failures "$name is [$inst getPlacementStatus], not fixed"
        }
        if {![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
            lappend failures "$name is not kept from repair"
        }
        if {[string match TIE* $master]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} {
                    lappend failures "net [string map {\\ ""} [$net getName]] of $name is not kept from repair"
                }
            }
        }
    }
    close $handle
    if {$lines == 0} {
        lappend failures "no cells in $record"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure $failures {
    puts "FAIL spare check: $failure"
}
if {[llength $failures]} {
    error "spare check: [llength $failures] faults in $::env(CHECK_DB)"
}
puts "PASS spare check: $checked spare cells and revision ties fixed in place with their masters in $::env(CHECK_DB)"
