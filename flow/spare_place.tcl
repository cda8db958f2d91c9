# ----------------------------------------------------------------------------
# spare_place.tcl  Spare groups fixed at their sites
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] load.tcl]

read_stage pdn

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc plain {name} {
    return [string map {\\ ""} $name]
}

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------
set sites [dict create]
set handle [open [file join $flow_dir spare_sites.tsv]]
set number 0
foreach line [split [read $handle] \n] {
    incr number
    if {[string trim $line] eq "" || [string match #* $line]} continue
    set fields [split $line \t]
    lassign $fields name kind x y
    if {[llength $fields] != 7 || ![string is double -strict $x] || ![string is double -strict $y]} {
        error "spare_place: unread line $number of spare_sites.tsv: $line"
    }
    dict set sites $name [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $handle

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
set groups [dict create]
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![regexp {^(spare_[^.]+)\.} $name -> group]} continue
    if {![dict exists $sites $group]} {
        error "spare_place: $name belongs to no group of spare_sites.tsv"
    }
    dict lappend groups $group $inst
}
dict for {group -} $sites {
    if {![dict exists $groups $group]} {
        error "spare_place: group $group of spare_sites.tsv has no cells"
    }
}
set sizes [lsort -unique [lmap {group cells} $groups { llength $cells }]]
if {[llength $sizes] != 1} {
    error "spare_place: spare groups of different sizes ($sizes cells)"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each group takes two rows at its site. A group on a crowded site moves at
# most 10 um along its rows before a row further off is tried.
set reach [expr {10 * $dbu}]
dict for {group cells} $groups {
    lassign [dict get $sites $group] x y
    place_fixed $cells $x $y 2 $reach
}

# ----------------------------------------------------------------------------
# Keep
# ----------------------------------------------------------------------------
# Spare gates and ties and the nets of the ties are kept from repair. The
# flip-flops stay free, because the tree builder reconnects their clock pins
# and stops on a kept flip-flop (ODB-0370); being fixed, they still keep
# their place.
set kept_cells 0
set kept_nets  0
dict for {group cells} $groups {
    foreach inst $cells {
        if {[[$inst getMaster] isSequential]} continue
        $inst setDoNotTouch 1
        incr kept_cells
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
                incr kept_nets
            }
        }
    }
}

# The metal-revision ties and their nets are kept the same way; detailed
# placement fixes each pair beside its load.
set revision_ties 0
foreach inst [$block getInsts] {
    if {![regexp {^u_apb_regs\.gen_metal_revision\[\d\]\.u_tie\.u_tie_(hi|lo)$} [plain [$inst getName]]]} continue
    $inst setDoNotTouch 1
    incr revision_ties
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
            incr kept_nets
        }
    }
}
if {$revision_ties != 8} {
    error "spare_place: $revision_ties metal-revision ties, not 8"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
file mkdir [file join $build_dir spare_place]
set handle [open [stage_file spare_place spares.txt] w]
puts $handle "# cell master x_um y_um orient (spare_place)"
set far 0.0
dict for {group cells} $groups {
    lassign [dict get $sites $group] site_x site_y
    foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $cells] {
        lassign [$inst getLocation] x y
        puts $handle [format "%-28s %-24s %9.3f %9.3f %s" [plain [$inst getName]] [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
        set far [expr {max($far, (abs($x - $site_x) + abs($y - $site_y)) / double($dbu))}]
    }
}
close $handle
puts [format "spare_place: %d groups of %d cells fixed, farthest cell %.2f um from its site" \
    [dict size $groups] $sizes $far]
puts "spare_place: $kept_cells spare cells, $revision_ties revision ties and $kept_nets tie nets kept from repair"

write_stage spare_place
