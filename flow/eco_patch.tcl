# ----------------------------------------------------------------------------
# eco_patch.tcl  Functional change placed into the routed layout
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] eco_config.tcl]
source [file join [file dirname [info script]] load.tcl]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set start_db    [setting ECO_START_DB $eco_start_db]
set start_def   [setting ECO_START_DEF $eco_start_def]
set new_netlist [setting ECO_NETLIST ""]
set reference   [setting ECO_REFERENCE_NETLIST $eco_reference_netlist]
set work_dir    [file join $build_dir eco_patch]
if {$new_netlist eq ""} {
    error "eco_patch: ECO_NETLIST names no netlist of the changed RTL"
}
file mkdir $work_dir

# ----------------------------------------------------------------------------
# Start layout
# ----------------------------------------------------------------------------
set start_hash [lindex [exec sha256sum $start_def] 0]
if {$start_hash ne $eco_start_def_sha256} {
    error "eco_patch: $start_def has SHA-256 $start_hash, not that of the released layout"
}
puts "eco_patch: start layout $start_def matches the released SHA-256"

set ::clock_tree_built 1
read_db $start_db
read_sdc $sdc_file
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------
# The cones are matched outside the layout tool: the layout's netlist, the
# cells' pins and their Liberty functions go to eco_cones.py, which writes
# the edits as Tcl lists.
set masters_file [file join $work_dir masters.txt]
set handle [open $masters_file w]
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        puts $handle [format "master %s %s %d" [$master getName] [$master getType] [$master isSequential]]
        foreach mterm [$master getMTerms] {
            puts $handle [format "pin %s %s %s %s" [$master getName] [$mterm getName] \
                [$mterm getIoType] [$mterm getSigType]]
        }
    }
}
close $handle
write_verilog [file join $work_dir start.v]

set liberty_files {}
foreach vt {R L} {
    lappend liberty_files \
        $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
set edits_file [file join $work_dir edits.tcl]
exec $eco_python [file join $flow_dir .. scripts eco_cones.py] \
    --library   $masters_file \
    --liberty   {*}$liberty_files \
    --reference $reference \
    --new       $new_netlist \
    --layout    [file join $work_dir start.v] \
    --edits     $edits_file \
    --report    [file join $work_dir cones.rpt] \
    --work      $work_dir \
    --abc       $eco_abc >@ stdout 2>@ stderr
source $edits_file

# ----------------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------------
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco_patch: [dict size $start_cells] start cells without fill"

# Each net's pins are noted, so that the nets the change touches can be found
# and routed again.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

proc pin_map {} {
    set map [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        dict set map [$net getName] [net_pins $net]
    }
    return $map
}

proc touched_nets {before} {
    set touched {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
            lappend touched $net
        }
    }
    return $touched
}

set start_pins [pin_map]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Scan chains of the start layout
# ----------------------------------------------------------------------------
# A chain is followed from its scan_in port through buffers to each SI pin,
# as the floorplan check does. Each flop keeps the net that feeds its SI, so
# that links which stay are left alone, hold buffers included.
proc is_pass_cell {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} { return 0 }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs } else { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc chain_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[is_pass_cell $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $found
}

set chains       {}
set chain_heads  {}
set chain_tails  {}
set old_tails    {}
set predecessor  [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    set previous ""
    while 1 {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            error "eco_patch: chain $chain branches or breaks after [llength $members] flops"
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} break
        set flop [$load getInst]
        if {$previous eq ""} {
            lappend chain_heads [$load getNet]
            dict set predecessor [$flop getName] "@$chain"
        } else {
            dict set predecessor [$flop getName] $previous
        }
        lappend members [$flop getName]
        set previous [$flop getName]
        set net [[$flop findITerm QN] getNet]
    }
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffer  [[$out_net getFirstOutput] getInst]
    lappend chain_tails [$buffer findITerm A]
    lappend old_tails $previous
    lappend chains $members
}
puts "eco_patch: start chains [lmap members $chains { llength $members }]"

# The chains found must be those of the stitch stage's list.
set handle [open $eco_start_chains]
set listed 0
foreach line [split [read $handle] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {![regexp {^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> chain length head tail]} {
        error "eco_patch: unread line in $eco_start_chains: $line"
    }
    set members [lindex $chains $chain]
    if {$length != [llength $members] || $head ne [lindex $members 0] || $tail ne [lindex $members end]} {
        error "eco_patch: chain $chain of the layout is not the one in $eco_start_chains"
    }
    incr listed
}
close $handle
if {$listed != $scan_chains} {
    error "eco_patch: $eco_start_chains lists $listed chains, not $scan_chains"
}

# ----------------------------------------------------------------------------
# Nets and cells of the change
# ----------------------------------------------------------------------------
proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco_patch: no net $name in the layout" }
    return $net
}

proc connect_pin {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco_patch: [$inst getName] has no pin $pin" }
    $iterm connect [net_named $net_name]
}

foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} { error "eco_patch: net $name exists already" }
    odb::dbNet_create $block $name
}

# New registers take the scan twin of their flop, as in the scan swap.
set twins   [dict create {*}$scan_flop_map]
set scan_en [$block findNet scan_en]
set added_registers {}
foreach entry $eco_added_registers {
    lassign $entry name master_name clock outputs
    if {[dict exists $twins $master_name]} { set master_name [dict get $twins $master_name] }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco_patch: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $outputs { connect_pin $inst $pin $net_name }
    lappend added_registers [list $inst $clock]
}

set added_cells {}
foreach entry $eco_cells {
    lassign $entry name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco_patch: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins { connect_pin $inst $pin $net_name }
    lappend added_cells $inst
}

# ----------------------------------------------------------------------------
# Endpoints on their new cones
# ----------------------------------------------------------------------------
# An output port keeps its port buffer, whose input takes the new cone.
set loosened {}
foreach entry $eco_endpoints {
    lassign $entry name pin net_name
    if {$name eq ""} {
        set port_net [[$block findBTerm $pin] getNet]
        set driver   [$port_net getFirstOutput]
        if {$driver eq "NULL" || ![is_pass_cell [$driver getInst]]} {
            error "eco_patch: output $pin has no port buffer"
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} break
        }
    } else {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco_patch: no instance $name" }
        set iterm [$inst findITerm $pin]
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend loosened [$old getName]
    }
    $iterm connect [net_named $net_name]
}

# ----------------------------------------------------------------------------
# Removed registers
# ----------------------------------------------------------------------------
# Their scan nets wait until the chains are joined again.
set removed_registers {}
set scan_loosened {}
foreach name $eco_removed_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco_patch: register $name is not in the layout" }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] in {SI QN}} {
            lappend scan_loosened [[$iterm getNet] getName]
        } else {
            lappend loosened [[$iterm getNet] getName]
        }
    }
    lappend removed_registers $name
    odb::dbInst_destroy $inst
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------
# A cell of the start layout whose outputs no longer reach any pin or port is
# removed, and so are the cells that fed only it.
proc net_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc sweep {names} {
    set removed {}
    while {[llength $names]} {
        set names [lassign $names name]
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        if {[net_loads $net] > 0} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
            continue
        }
        set inst   [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} continue
        set live 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} { set live 1 }
        }
        if {$live} continue
        set inputs {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] } else { lappend outputs [$iterm getNet] }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        foreach output $outputs {
            if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} { odb::dbNet_destroy $output }
        }
        foreach input $inputs { lappend names [$input getName] }
    }
    return $removed
}

set swept [sweep $loosened]
puts "eco_patch: [llength $swept] cells of the start layout drive nothing now and are removed"

# ----------------------------------------------------------------------------
# Placement of new cells
# ----------------------------------------------------------------------------
# Start cells pull with their place; new cells are moved to the mean of what
# they connect to, round after round. Clock and scan nets take no part.
set placed_cells [concat [lmap entry $added_registers { lindex $entry 0 }] $added_cells]
set new_names [dict create]
foreach inst $placed_cells { dict set new_names [$inst getName] 1 }

proc cell_centre {inst} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}

set core      [$block getCoreArea]
set links     [dict create]
set known_x   0.0
set known_y   0.0
set known     0
foreach inst $placed_cells {
    set fixed {}
    set movable {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
        if {$net eq $scan_en} continue
        set terms [$net getITerms]
        set many  [expr {[llength $terms] > $eco_place_net_pins}]
        foreach other $terms {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {$many && ![$other isOutputSignal]} continue
            if {[dict exists $new_names [$other_inst getName]]} {
                lappend movable $other_inst
            } else {
                lappend fixed [cell_centre $other_inst]
            }
        }
    }
    dict set links $inst [list $fixed $movable]
    foreach point $fixed {
        set known_x [expr {$known_x + [lindex $point 0]}]
        set known_y [expr {$known_y + [lindex $point 1]}]
        incr known
    }
}
if {$known == 0} { error "eco_patch: no new cell connects to the start layout" }
set centre [list [expr {$known_x / $known}] [expr {$known_y / $known}]]

set position [dict create]
foreach inst $placed_cells { dict set position $inst $centre }
for {set round 0} {$round < $eco_place_rounds} {incr round} {
    foreach inst $placed_cells {
        lassign [dict get $links $inst] fixed movable
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach point $fixed {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
            incr count
        }
        foreach other $movable {
            lassign [dict get $position $other] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count} { dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
}
foreach inst $placed_cells {
    lassign [dict get $position $inst] x y
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Start cells are locked, so that legalization moves the new cells alone.
proc lock_start_cells {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_cells [$inst getName]]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

proc unlock {locked} {
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# The new cells of one change are many for the room near their connections,
# so they are spread by the global placer around the locked start cells and
# then legalized.
set locked [lock_start_cells]
global_placement -incremental -routability_driven -density $place_density
detailed_placement
unlock $locked

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# The new registers of each clock are cut into clusters by place, within the
# start tree's cluster size and span, and each cluster gets a leaf buffer of
# the start tree's leaf type. Start registers stay on their leaves.
proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc single_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    error "eco_patch: [$inst getName] has no connected input"
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc most_common {names} {
    set counts [dict create]
    foreach name $names { dict incr counts $name }
    return [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
}

proc span_of {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
         [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Points are lists of x, y and an item. A group over the size or the span is
# cut across its longer side, in the ratio of the clusters that each part will
# hold, so that the clusters of one group come out nearly equal.
proc split_points {points size reach} {
    set count [llength $points]
    lassign [span_of $points] width height
    if {$count <= 1 || ($count <= $size && $width + $height <= $reach)} { return [list $points] }
    set parts  [expr {max(2, ($count + $size - 1) / $size)}]
    set cut    [expr {max(1, round($count * ($parts / 2) / double($parts)))}]
    set points [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
    concat [split_points [lrange $points 0 [expr {$cut - 1}]] $size $reach] \
           [split_points [lrange $points $cut end] $size $reach]
}

proc centre_of {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]
}

proc place_centred {inst point} {
    set core   [$::block getCoreArea]
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [lindex $point 0] - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [lindex $point 1] - [$master getHeight] / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc clock_buffer {master name} {
    set inst [odb::dbInst_create $::block $master $name]
    set net  [odb::dbNet_create $::block "${name}_net"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend ::clock_buffers $inst
    return [list $inst $net]
}

proc driven_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    error "eco_patch: [$inst getName] drives no net"
}

# The buffers above a leaf net, leaf buffer first, up to the tree's root buffer
# below the clock gate or port
proc buffer_chain {net} {
    set chain {}
    while {[$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        if {![is_pass_cell $inst]} break
        lappend chain $inst
        set net [[single_input $inst] getNet]
    }
    return $chain
}

# The new leaves get a tree of their own, with the start tree's depth, buffer
# type and largest fanout at each level, hung on the net of the start tree's
# root buffer. Hung on a start branch net instead, each new branch added a pin
# and a rerouted wire there and delayed the start registers below it by up to
# 7.7 ps at SS. On the root net the start tree gains one pin and a short wire,
# because the new top buffer stands beside the root buffer. The other new
# buffers stand at the centre of what they drive.
set leaf_reach    [expr {round($eco_leaf_reach * $dbu)}]
set clock_buffers {}
set leaf_rows     {}
set branch_rows   {}
dict for {clock names} $eco_clock_leaves {
    set paths  [lmap name $names { buffer_chain [net_named $name] }]
    set depth  [most_common [lmap path $paths { llength $path }]]
    set paths  [lmap path $paths { expr {[llength $path] == $depth ? $path : [continue]} }]
    set roots  [lsort -unique [lmap path $paths { lindex $path end }]]
    if {$depth < 2 || [llength $roots] != 1} {
        error "eco_patch: the $clock tree has no single root buffer above its leaf buffers"
    }
    set root     [lindex $roots 0]
    set root_net [driven_net $root]

    set points {}
    foreach entry $added_registers {
        lassign $entry inst register_clock
        if {$register_clock eq $clock} { lappend points [list {*}[cell_centre $inst] $inst] }
    }
    if {![llength $points]} continue

    set leaf_master [$db findMaster [most_common [lmap path $paths { [[lindex $path 0] getMaster] getName }]]]
    set items {}
    foreach cluster [split_points $points $eco_leaf_sinks $leaf_reach] {
        lassign [clock_buffer $leaf_master "eco_clock_leaf_[llength $clock_buffers]"] leaf net
        foreach point $cluster { [[lindex $point 2] findITerm CLK] connect $net }
        set centre [centre_of $cluster]
        place_centred $leaf $centre
        lappend items [list {*}$centre $leaf]
        lappend leaf_rows [list $clock [$leaf getName] [llength $cluster] \
            [expr {[tcl::mathop::+ {*}[span_of $cluster]] / double($dbu)}]]
    }

    for {set level 1} {$level < $depth - 1} {incr level} {
        set master [$db findMaster [most_common [lmap path $paths { [[lindex $path $level] getMaster] getName }]]]
        set fanout [tcl::mathfunc::max {*}[lmap path $paths { load_count [driven_net [lindex $path $level]] }]]
        set next   {}
        foreach group [split_points $items $fanout inf] {
            lassign [clock_buffer $master "eco_clock_branch_[llength $clock_buffers]"] branch net
            foreach item $group { [[lindex $item 2] findITerm A] connect $net }
            set centre [centre_of $group]
            if {$level == $depth - 2} {
                place_centred $branch [cell_centre $root]
            } else {
                place_centred $branch $centre
            }
            lappend next [list {*}$centre $branch]
            lappend branch_rows [list $clock [$branch getName] $level [llength $group] \
                [expr {[distance [cell_centre $branch] $centre] / double($dbu)}]]
        }
        set items $next
    }
    foreach item $items { [[lindex $item 2] findITerm A] connect $root_net }
}

# Only new cells move in legalization.
set locked [lock_start_cells]
detailed_placement
unlock $locked

set handle [open [file join $work_dir clock.rpt] w]
puts $handle [format "%-10s %-28s %8s %10s" clock leaf sinks span_um]
foreach row $leaf_rows { puts $handle [format "%-10s %-28s %8d %10.1f" {*}$row] }
puts $handle ""
puts $handle [format "%-10s %-28s %6s %8s %10s" clock branch level loads reach_um]
foreach row $branch_rows { puts $handle [format "%-10s %-28s %6d %8d %10.1f" {*}$row] }
close $handle
puts "eco_patch: [llength $leaf_rows] clock leaves under [llength $branch_rows] branch buffers for [llength $added_registers] new registers, at most $eco_leaf_sinks sinks within $eco_leaf_reach um"

# ----------------------------------------------------------------------------
# Scan enable and reused nets
# ----------------------------------------------------------------------------
# Each new pin on a net of the start layout takes the nearest of the nets that
# carry the same logic, a buffer of the scan enable tree among them.
proc nearest_net {here names} {
    set best NULL
    set best_length inf
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set length [distance $here [cell_centre [$driver getInst]]]
        if {$length < $best_length} {
            set best $net
            set best_length $length
        }
    }
    return $best
}

foreach entry $added_registers {
    set inst [lindex $entry 0]
    [$inst findITerm SE] connect [nearest_net [cell_centre $inst] $eco_scan_enable_nets]
}

set moved_pins 0
foreach inst $placed_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set name [[$iterm getNet] getName]
        if {![dict exists $eco_reused $name]} continue
        set candidates [dict get $eco_reused $name]
        if {[llength $candidates] < 2} continue
        set net [nearest_net [cell_centre $inst] $candidates]
        if {$net ne "NULL" && $net ne [$iterm getNet]} {
            $iterm disconnect
            $iterm connect $net
            incr moved_pins
        }
    }
}
puts "eco_patch: $moved_pins new pins moved to a nearer copy of their net"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Removed flops leave their chains, and each new flop goes where it lengthens
# the chains least, next to a flop of its own clock. The whole order is then
# cut into equal chains again, so boundaries move but the order stays.
set clock_of [dict create]
foreach clock $scan_clock_order {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        dict set clock_of [string map {\\ ""} [get_full_name $cell]] $clock
    }
}
proc clock_name {name} {
    set plain [string map {\\ ""} $name]
    if {[dict exists $::clock_of $plain]} { return [dict get $::clock_of $plain] }
    return ""
}

set removed_set [dict create]
foreach name $removed_registers { dict set removed_set $name 1 }
set order {}
foreach members $chains {
    foreach name $members {
        if {![dict exists $removed_set $name]} { lappend order $name }
    }
}

set order_x {}
set order_y {}
set order_clock {}
foreach name $order {
    lassign [cell_centre [$block findInst $name]] x y
    lappend order_x $x
    lappend order_y $y
    lappend order_clock [clock_name $name]
}
foreach entry $added_registers {
    set inst  [lindex $entry 0]
    set clock [clock_name [$inst getName]]
    if {$clock eq ""} { error "eco_patch: new flop [$inst getName] is clocked by none of $scan_clock_order" }
    lassign [cell_centre $inst] x y
    set best      -1
    set best_cost inf
    set count [llength $order]
    for {set index 0} {$index <= $count} {incr index} {
        set before [expr {$index - 1}]
        set cost 0
        set joins 0
        if {$before >= 0} {
            if {[lindex $order_clock $before] eq $clock} { incr joins }
            set cost [expr {$cost + abs($x - [lindex $order_x $before]) + abs($y - [lindex $order_y $before])}]
        }
        if {$index < $count} {
            if {[lindex $order_clock $index] eq $clock} { incr joins }
            set cost [expr {$cost + abs($x - [lindex $order_x $index]) + abs($y - [lindex $order_y $index])}]
        }
        if {$before >= 0 && $index < $count} {
            set cost [expr {$cost - abs([lindex $order_x $before] - [lindex $order_x $index]) \
                                  - abs([lindex $order_y $before] - [lindex $order_y $index])}]
        }
        if {$joins == 0} continue
        if {$cost < $best_cost} {
            set best      $index
            set best_cost $cost
        }
    }
    if {$best < 0} { error "eco_patch: no place in the chains for [$inst getName]" }
    set order       [linsert $order $best [$inst getName]]
    set order_x     [linsert $order_x $best $x]
    set order_y     [linsert $order_y $best $y]
    set order_clock [linsert $order_clock $best $clock]
}

# QN nets that nothing reads get a net of their own for the chain.
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_link_[$inst getId]"]
        $iterm connect $net
    }
    return $net
}

set flop_count [llength $order]
set relinked   0
set handle [open [file join $work_dir chains.txt] w]
puts $handle "# chain length head tail"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first   [expr {$chain * $flop_count / $scan_chains}]
    set last    [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
    set members [lrange $order $first $last]
    set previous ""
    foreach name $members {
        set inst [$block findInst $name]
        set wanted [expr {$previous eq "" ? "@$chain" : $previous}]
        set keep [expr {[dict exists $predecessor $name] && [dict get $predecessor $name] eq $wanted}]
        if {!$keep} {
            set iterm [$inst findITerm SI]
            if {[$iterm getNet] ne "NULL"} {
                lappend loosened [[$iterm getNet] getName]
                $iterm disconnect
            }
            if {$previous eq ""} {
                $iterm connect [lindex $chain_heads $chain]
            } else {
                $iterm connect [output_net [$block findInst $previous]]
            }
            incr relinked
        }
        set previous $name
    }
    set tail_pin [lindex $chain_tails $chain]
    set tail_net [output_net [$block findInst $previous]]
    if {$previous ne [lindex $old_tails $chain]} {
        lappend loosened [[$tail_pin getNet] getName]
        $tail_pin disconnect
        $tail_pin connect $tail_net
        incr relinked
    }
    puts $handle [format "%d %d %s %s" $chain [llength $members] [lindex $members 0] $previous]
}
close $handle
set swept [concat $swept [sweep [concat $loosened $scan_loosened]]]
puts "eco_patch: $relinked scan links made, chains of [expr {$flop_count / $scan_chains}] to [expr {($flop_count + $scan_chains - 1) / $scan_chains}] flops"

# ----------------------------------------------------------------------------
# Wires of touched nets
# ----------------------------------------------------------------------------
# A net whose pins changed loses its wires and gets a global route, so that
# the repair times it on its new path. The router takes it up again later.
proc release_wires {before} {
    set count 0
    foreach net [touched_nets $before] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr count
    }
    return $count
}

puts "eco_patch: [release_wires $start_pins] nets touched by the change"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Start cells and the new clock buffers are kept from the repair, which then
# buffers only. Hold is repaired in function and then in scan shift, where the
# new chain links are timed.
estimate_parasitics -global_routing
read_constraints_on_wires { estimate_parasitics -global_routing }
report_checks -path_delay max -corner slow -group_path_count 1 -format end > [file join $work_dir before_repair.rpt]
report_checks -path_delay min -corner fast -group_path_count 1 -format end >> [file join $work_dir before_repair.rpt]

proc keep_start_cells {value} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} { $inst setDoNotTouch $value }
    }
    foreach inst $::clock_buffers { $inst setDoNotTouch $value }
}

# Repair keeps to the nets of the change: a net it did not touch keeps its
# routed wires, and its estimate here is no reason to buffer it. Only where
# hold still fails, at ends that the clock leaves' new loads moved, is it
# repaired once more on every net, without margin.
proc keep_start_nets {value} {
    foreach net [$::block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || ![dict exists $::start_pins $name] || [dict exists $::change_names $name]} continue
        $net setDoNotTouch $value
    }
}

# The repair places its cells as it goes, so start cells stay locked from
# here to the last legalization.
set repair_pins [pin_map]
global_route -start_incremental
keep_start_cells 1
set locked [lock_start_cells]
set change_names [dict create]
foreach net [touched_nets $start_pins] { dict set change_names [$net getName] 1 }
keep_start_nets 1
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_placed_hold
keep_start_nets 0
if {[sta::worst_slack_cmd min] < 0} { repair_timing -hold -hold_margin 0 }

set report [file join $work_dir timing.rpt]
report_checks -path_delay max -corner slow -group_path_count 1 -format end > $report
report_checks -path_delay min -corner fast -group_path_count 1 -format end >> $report
report_tns -max >> $report
report_tns -min >> $report

# The shift constraints replace the functional ones for the rest of the
# stage: a mode of its own starts without the constraints of the first.
set_mode shift
set sdc_file $eco_shift_sdc
read_constraints_on_wires { estimate_parasitics -global_routing }
report_checks -path_delay min -corner fast -group_path_count 1 -format end > [file join $work_dir shift_timing.rpt]
keep_start_nets 1
repair_timing -hold -hold_margin $eco_placed_hold
keep_start_nets 0
if {[sta::worst_slack_cmd min] < 0} { repair_timing -hold -hold_margin 0 }
keep_start_cells 0

detailed_placement
unlock $locked
global_connect
set repair_outside 0
foreach net [touched_nets $repair_pins] {
    if {[dict exists $start_pins [$net getName]] && ![dict exists $change_names [$net getName]]} { incr repair_outside }
}
set repair_count [release_wires $repair_pins]
puts "eco_patch: $repair_count nets touched by the repair, $repair_outside of them start nets outside the change"
global_route -end_incremental

estimate_parasitics -global_routing
report_checks -path_delay min -corner fast -group_path_count 1 -format end >> [file join $work_dir shift_timing.rpt]
report_tns -min >> [file join $work_dir shift_timing.rpt]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set moved {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend moved "$name from $location to [$inst getLocation]"
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized "$name from $master to [[$inst getMaster] getName], by the repair"
    }
}
if {[llength $moved]} {
    error "eco_patch: [llength $moved] start cells moved, [lindex $moved 0] first"
}
check_placement -verbose -report_file_name [file join $work_dir placement.rpt]

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} { incr added }
}
set handle [open [file join $work_dir cells.rpt] w]
puts $handle [format "%-28s %8d" cells_added $added]
puts $handle [format "%-28s %8d" cells_removed [llength [concat $removed_registers $swept]]]
puts $handle [format "%-28s %8d" registers_added [llength $added_registers]]
puts $handle [format "%-28s %8d" registers_removed [llength $removed_registers]]
puts $handle [format "%-28s %8d" cells_resized [llength $resized]]
puts $handle [format "%-28s %8d" cells_moved [llength $moved]]
puts $handle [format "%-28s %8d" clock_leaves_added [llength $leaf_rows]]
puts $handle [format "%-28s %8d" clock_branches_added [llength $branch_rows]]
puts $handle [format "%-28s %8d" nets_of_change [dict size $change_names]]
puts $handle [format "%-28s %8d" nets_of_repair $repair_count]
puts $handle [format "%-28s %8d" start_nets_of_repair $repair_outside]
foreach entry $resized { puts $handle "resized $entry" }
close $handle

set handle [open [file join $work_dir removed.txt] w]
foreach name [concat $removed_registers $swept] { puts $handle $name }
close $handle

set handle [open [file join $work_dir touched_nets.txt] w]
foreach net [touched_nets $start_pins] { puts $handle [$net getName] }
close $handle

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db [file join $work_dir $design.odb]
write_def [file join $work_dir $design.def]
