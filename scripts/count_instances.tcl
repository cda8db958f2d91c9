# ----------------------------------------------------------------------------
# count_instances.tcl  Placed instance counts and utilization
# ----------------------------------------------------------------------------
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl

set lef_dir $platform/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/$queue_master.lef
read_lef $lef_dir/$small_master.lef
read_db $::env(COUNT_DB)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

proc is_buffer {master} {
    if {[$master isSequential] || [$master isBlock]} { return 0 }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs } else { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
foreach kind {all fill macros taps buffers flops logic unplaced} {
    set count($kind) 0
    set area($kind) 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        set kind fill
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
        set kind taps
    } elseif {[$master isSequential]} {
        set kind flops
    } elseif {[is_buffer $master]} {
        set kind buffers
    } else {
        set kind logic
    }
    incr count($kind)
    incr count(all)
    set area($kind) [expr {$area($kind) + $cell_area}]
    set area(all) [expr {$area(all) + $cell_area}]
    if {![$inst isPlaced]} { incr count(unplaced) }
}
# Fill and decap cells are counted apart and left out of every other figure.
set count(placed)     [expr {$count(all) - $count(fill)}]
set area(placed)      [expr {$area(all) - $area(fill)}]
set count(core_cells) [expr {$count(placed) - $count(taps) - $count(buffers) - $count(macros)}]
set area(core_cells)  [expr {$area(placed) - $area(taps) - $area(buffers) - $area(macros)}]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts [format "%-40s %10s %12s" item count area_um2]
foreach {label kind} {
    "all instances"                          all
    "fill and decap cells"                   fill
    "placed instances without fill"          placed
    "macros"                                 macros
    "tap and end cells"                      taps
    "buffers and inverters"                  buffers
    "flops and latches"                      flops
    "other logic"                            logic
    "cells without taps, buffers or macros"  core_cells
} {
    puts [format "%-40s %10d %12.1f" $label $count($kind) $area($kind)]
}
puts [format "%-40s %10d" "unplaced instances" $count(unplaced)]
puts [format "%-40s %23.1f" "core area" $core_area]
puts [format "%-40s %23.3f" "utilization (without fill)" [expr {$area(placed) / $core_area}]]
puts [format "%-40s %23.3f" "utilization (no fill, taps or buffers)" [expr {($area(placed) - $area(taps) - $area(buffers)) / $core_area}]]
