# ----------------------------------------------------------------------------
# vt_share.tcl  Instances by threshold flavour and SLVT share
# ----------------------------------------------------------------------------
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl

set design_file $::env(VT_DESIGN)
set limit       [expr {[info exists ::env(VT_LIMIT)] ? $::env(VT_LIMIT) : 25.0}]

# ----------------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------------
# The SLVT views are read as well, although the flow itself does not use them,
# so that a design holding such cells loads and is counted.
set lef_dir $platform/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/$queue_master.lef
read_lef $lef_dir/$small_master.lef
switch -- [file extension $design_file] {
    .def    { read_def $design_file }
    .odb    { read_db $design_file }
    default { puts "FAIL vt share: $design_file is neither DEF nor odb"; exit 1 }
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL vt share: no design in $design_file"
    exit 1
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
# Fill, decap and tap cells carry a flavour too but hold no logic, so the share
# is judged on the other instances.
set flavours {SLVT LVT RVT macro other}
foreach group {all functional} {
    foreach flavour $flavours {
        set count($group,$flavour) 0
    }
    set count($group,total) 0
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        set flavour macro
    } elseif {[string match *_SL $name]} {
        set flavour SLVT
    } elseif {[string match *_L $name]} {
        set flavour LVT
    } elseif {[string match *_R $name]} {
        set flavour RVT
    } else {
        set flavour other
    }
    set physical [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
                        || [regexp {^(FILLER|DECAP|TAPCELL)} $name]}]
    set groups {all}
    if {!$physical} { lappend groups functional }
    foreach group $groups {
        incr count($group,$flavour)
        incr count($group,total)
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc share {group flavour} {
    if {$::count($group,total) == 0} { return 0.0 }
    return [expr {100.0 * $::count($group,$flavour) / $::count($group,total)}]
}

puts [format "%-8s %12s %8s %12s %8s" flavour all share% functional share%]
foreach flavour [concat $flavours total] {
    puts [format "%-8s %12d %8.2f %12d %8.2f" $flavour \
        $count(all,$flavour) [expr {$flavour eq "total" ? 100.0 : [share all $flavour]}] \
        $count(functional,$flavour) [expr {$flavour eq "total" ? 100.0 : [share functional $flavour]}]]
}

set slvt_share [share functional SLVT]
if {$count(functional,total) == 0} {
    puts "FAIL vt share: no functional instances in $design_file"
    exit 1
}
if {$slvt_share > $limit} {
    puts [format "FAIL vt share: SLVT is %.2f%% of functional instances, over %.2f%%" $slvt_share $limit]
    exit 1
}
puts [format "PASS vt share: SLVT is %.2f%% of functional instances, within %.2f%%" $slvt_share $limit]
