# ----------------------------------------------------------------------------
# detail_place.tcl  Repair, legal placement and timing at placement
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] load.tcl]

read_stage scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
file mkdir [file join $build_dir detail_place]

# The channel mouths' partial blockages served global placement. Legal
# placement takes them as covering the tap cells below them, so they end here.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# ----------------------------------------------------------------------------
# Metal-revision ties
# ----------------------------------------------------------------------------
# Each bit's pair of ties is fixed side by side beside the cell that its net
# drives, so that a metal change moves that pin between two ties a few
# microns away. Of each pair, the tie that drives a load is the one in use.
set ties [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_apb_regs\.gen_metal_revision\[(\d)\]\.u_tie\.u_tie_(hi|lo)$} $name -> bit kind]} {
        dict set ties $bit $kind $inst
    }
}

set handle [open [stage_file detail_place revision_ties.txt] w]
puts $handle "# cell master x_um y_um orient bit load (detail_place)"
for {set bit 0} {$bit < 4} {incr bit} {
    set pair {}
    set load NULL
    foreach kind {hi lo} {
        if {![dict exists $ties $bit $kind]} {
            error "detail_place: no u_tie_$kind for metal-revision bit $bit"
        }
        set inst [dict get $ties $bit $kind]
        lappend pair $inst
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach other [[$iterm getNet] getITerms] {
                if {$load eq "NULL" && [$other isInputSignal]} { set load $other }
            }
        }
    }
    if {$load eq "NULL"} {
        error "detail_place: metal-revision bit $bit drives no load"
    }
    set box [[$load getInst] getBBox]
    place_fixed $pair [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 1 [expr {10 * $dbu}]
    foreach inst $pair {
        lassign [$inst getLocation] x y
        puts $handle [format "%-44s %-20s %9.3f %9.3f %-3s %d %s" [string map {\\ ""} [$inst getName]] \
            [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] \
            $bit [string map {\\ ""} [[$load getInst] getName]]/[[$load getMTerm] getName]]
    }
}
close $handle

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# scan_en is held by case analysis in functional mode, so its tree is built
# only with -case_ports.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
check_placement -verbose -report_file_name [stage_file detail_place placement.rpt]
estimate_parasitics -placement

set report [stage_file detail_place timing.rpt]
report_checks -path_delay max -corner slow -group_path_count 1 -format end > $report
report_checks -path_delay min -corner fast -group_path_count 1 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} >> $report
report_design_area >> $report

write_stage detail_place
write_def [stage_file detail_place $design.def]
write_verilog [stage_file detail_place $design.v]
