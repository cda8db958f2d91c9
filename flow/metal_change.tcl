# ----------------------------------------------------------------------------
# metal_change.tcl  Metal-only change list on the final layout
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] load.tcl]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc stop {message} {
    puts "metal_change: FAIL $message"
    error "metal_change: $message"
}

set change_list  [setting METAL_CHANGES ""]
set hash_file    [setting METAL_BASE_HASH eco/base_layout.sha256]
set out_dir      [setting METAL_CHANGE_DIR [file join $build_dir metal_change]]
set hold_repair  [setting METAL_CHANGE_HOLD_REPAIR ""]
set base_def     [stage_file final $design.def]
set base_db      [stage_file final $design.odb]

if {$change_list eq "" || ![file readable $change_list]} {
    stop "no change list at '$change_list' (METAL_CHANGES)"
}
if {[file normalize $out_dir] eq [file normalize [file join $build_dir final]]} {
    stop "the output folder $out_dir is the base's own"
}
file mkdir $out_dir
foreach name [list $design.odb $design.def $design.v $design.gds $design.spef] {
    file delete -force [file join $out_dir $name]
}

# ----------------------------------------------------------------------------
# Base layout
# ----------------------------------------------------------------------------
# The change starts only from a rebuild of the released layout: the final DEF
# must have the recorded hash, and the database must write that same DEF.
if {![file readable $hash_file]} {
    stop "no recorded base hash at $hash_file"
}
set lines [split [string trim [read [set channel [open $hash_file]]]] \n]
close $channel
if {[llength $lines] != 1 || ![regexp {^([0-9a-f]{64})\M} [lindex $lines 0] -> recorded_hash]} {
    stop "$hash_file does not hold exactly one sha256 line"
}
foreach path [list $base_def $base_db] {
    if {![file readable $path]} { stop "no base layout at $path" }
}
set base_hash [lindex [exec sha256sum $base_def] 0]
if {$base_hash ne $recorded_hash} {
    stop "$base_def has sha256 $base_hash, the release recorded $recorded_hash in $hash_file; nothing was changed"
}
puts "metal_change: base $base_def matches the recorded hash $recorded_hash"

set ::clock_tree_built 1
read_stage final
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads
set block [ord::get_db_block]

set check_def [file join $out_dir base_check.def]
write_def $check_def
set check_hash [lindex [exec sha256sum $check_def] 0]
file delete $check_def
if {$check_hash ne $recorded_hash} {
    stop "$base_db writes a DEF with sha256 $check_hash, not the base's; nothing was changed"
}

# ----------------------------------------------------------------------------
# Cells before the change
# ----------------------------------------------------------------------------
proc cell_record {block} {
    set record [dict create]
    foreach inst [$block getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] \
            {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $record
}

proc fill_count {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr count }
    }
    return $count
}

set cells_before [cell_record $block]
set fill_before  [fill_count $block]

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------
# One change a line, '#' to the end of a line is a comment:
#   net NAME                 create a net
#   connect INST PIN NET     move the pin from its net to NET
#   disconnect INST PIN      leave the pin open
#   tie FROM_TIE TO_TIE      move the net of one tie cell's output to the other
# NET is a net name, or INST/PIN for the net that is on that pin now.
proc find_pin {block inst_name pin_name where} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { stop "$where: no cell $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { stop "$where: cell $inst_name ([[$inst getMaster] getName]) has no pin $pin_name" }
    return $iterm
}

proc tie_output {block inst_name where} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { stop "$where: no cell $inst_name" }
    set master [[$inst getMaster] getName]
    if {![string match TIEHI* $master] && ![string match TIELO* $master]} {
        stop "$where: $inst_name is a $master, not a tie cell"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    stop "$where: tie cell $inst_name has no output"
}

set changes {}
set new_nets {}
set line_number 0
set channel [open $change_list]
while {[gets $channel line] >= 0} {
    incr line_number
    set where "$change_list:$line_number"
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    if {![llength $words]} continue
    set words [lassign $words verb]
    switch -- $verb/[llength $words] {
        net/1        { lappend new_nets [lindex $words 0] }
        connect/3    {}
        disconnect/2 {}
        tie/2        {}
        default      { close $channel; stop "$where: unparsed line '$line'" }
    }
    lappend changes [list $where $verb {*}$words]
}
close $channel
if {![llength $changes]} {
    stop "$change_list holds no change"
}

# Every object is looked up before the first change is made.
proc resolve_net {block reference new_nets where} {
    if {[regexp {^(.+)/([^/]+)$} $reference -> inst_name pin_name]} {
        set net [[find_pin $block $inst_name $pin_name $where] getNet]
        if {$net eq "NULL"} { stop "$where: $reference is on no net" }
        return $net
    }
    if {$reference in $new_nets} { return $reference }
    set net [$block findNet $reference]
    if {$net eq "NULL"} { stop "$where: no net $reference" }
    return $net
}

set resolved {}
foreach change $changes {
    set args [lassign $change where verb]
    switch -- $verb {
        net {
            if {[$block findNet [lindex $args 0]] ne "NULL"} { stop "$where: net [lindex $args 0] exists already" }
            lappend resolved [list $where net [lindex $args 0]]
        }
        connect {
            lassign $args inst_name pin_name reference
            set iterm [find_pin $block $inst_name $pin_name $where]
            lappend resolved [list $where connect $iterm [resolve_net $block $reference $new_nets $where]]
        }
        disconnect {
            lassign $args inst_name pin_name
            lappend resolved [list $where disconnect [find_pin $block $inst_name $pin_name $where]]
        }
        tie {
            lassign $args from_name to_name
            set from [tie_output $block $from_name $where]
            set to   [tie_output $block $to_name $where]
            if {[[[$from getInst] getMaster] getName] eq [[[$to getInst] getMaster] getName]} {
                stop "$where: $from_name and $to_name are both [[[$from getInst] getMaster] getName]"
            }
            if {[$from getNet] eq "NULL"} { stop "$where: $from_name drives no net" }
            lappend resolved [list $where tie $from $to]
        }
    }
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
# The incremental global route is opened first, so that it sees every net
# that the changes touch.
global_route -start_incremental

set touched [dict create]
set created [dict create]
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

# Spare cells, revision ties and their tie nets are kept from repair, which
# odb also enforces on a connection. Each cell or net that a change edits is
# released first and kept again once every change is in.
set released_cells {}
set released_nets  {}
proc release {args} {
    foreach object $args {
        if {$object eq "NULL" || ![$object isDoNotTouch]} continue
        $object setDoNotTouch 0
        if {[string match *dbInst* $object]} {
            lappend ::released_cells [$object getName]
        } else {
            lappend ::released_nets [$object getName]
        }
    }
}

foreach change $resolved {
    set args [lassign $change where verb]
    switch -- $verb {
        net {
            set net [odb::dbNet_create $block [lindex $args 0]]
            dict set created [lindex $args 0] $net
            touch $net
        }
        connect {
            lassign $args iterm net
            if {[dict exists $created $net]} { set net [dict get $created $net] }
            release [$iterm getInst] [$iterm getNet] $net
            touch [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
            touch $net
        }
        disconnect {
            set iterm [lindex $args 0]
            release [$iterm getInst] [$iterm getNet]
            touch [$iterm getNet]
            $iterm disconnect
        }
        tie {
            # The two outputs trade nets, so that the former driver keeps the
            # other tie's spare net and no output is left open.
            lassign $args from to
            set moved [$from getNet]
            set spare [$to getNet]
            release [$from getInst] [$to getInst] $moved $spare
            touch $moved
            touch $spare
            $from disconnect
            $to disconnect
            $to connect $moved
            if {$spare ne "NULL"} { $from connect $spare }
        }
    }
}
puts "metal_change: [llength $resolved] changes from $change_list"

# Nets that the changes left without a pin are removed.
set removed {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        lappend removed $name
    }
}
foreach name $removed { dict unset touched $name }
if {[llength $removed]} {
    puts "metal_change: [llength $removed] nets left without pins removed: [join $removed {, }]"
}

foreach name [lsort -unique $released_cells] {
    [$block findInst $name] setDoNotTouch 1
}
foreach name [lsort -unique $released_nets] {
    if {$name ni $removed} { [$block findNet $name] setDoNotTouch 1 }
}
puts "metal_change: [llength [lsort -unique $released_cells]] kept cells and\
    [llength [lsort -unique $released_nets]] kept nets released for the changes and kept again"

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
dict for {name flag} $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Hold repair stays off in a metal-only change, since it adds cells. The
# switch exists only for the failing form of the cell comparison below, and
# repairs as the routed eco stage does, with the fill taken out first.
if {$hold_repair ne ""} {
    puts "metal_change: hold repair with a margin of $hold_repair ps (METAL_CHANGE_HOLD_REPAIR)"
    remove_fillers
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $hold_repair
}

global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc           [file join $out_dir drc.rpt] \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -or_seed              $route_seed \
    -verbose              1

set antenna_count [check_antennas -report_file [file join $out_dir antenna.rpt]]
puts "metal_change: $antenna_count antenna violations"

# ----------------------------------------------------------------------------
# Cells after the change
# ----------------------------------------------------------------------------
set cells_after [cell_record $block]
set fill_after  [fill_count $block]
set added {}
set removed_cells {}
set changed {}
dict for {name after} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend added "$name added ([lindex $after 0] at [lrange $after 1 2])"
    }
}
dict for {name before} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend removed_cells "$name removed ([lindex $before 0])"
    } elseif {[dict get $cells_after $name] ne $before} {
        lappend changed "$name changed from {$before} to {[dict get $cells_after $name]}"
    }
}
set differences [concat $added $removed_cells $changed]
if {$fill_after != $fill_before} {
    lappend differences "fill cells $fill_before before, $fill_after after"
}
if {[llength $differences]} {
    foreach group [list $added $removed_cells $changed] {
        foreach difference [lrange $group 0 19] {
            puts "metal_change: cell $difference"
        }
    }
    stop "[llength $differences] cell differences from the base ([llength $added] added,\
        [llength $removed_cells] removed, [llength $changed] moved or changed), first: [lindex $differences 0]"
}
puts "metal_change: [dict size $cells_after] cells compared, $fill_after of them fill, all as in the base"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set out_def [file join $out_dir $design.def]
write_def $out_def
write_verilog [file join $out_dir $design.v]

# ----------------------------------------------------------------------------
# Wires against the base
# ----------------------------------------------------------------------------
# Each net's routing is read from both DEFs as a sorted list of its segments,
# so that the order the router wrote them in does not count.
proc def_nets {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp -indices {\nNETS \d+ ;} $text header]} { stop "$path has no NETS section" }
    set start [expr {[lindex $header 1] + 1}]
    set end   [string first "\nEND NETS" $text $start]
    if {$end < 0} { stop "$path has no end of its NETS section" }
    set nets [dict create]
    foreach statement [lrange [split [string range $text $start $end] ";"] 0 end-1] {
        if {![regexp {^\s*-\s+(\S+)(.*)$} $statement -> name body]} {
            stop "unparsed net statement in $path: [string range [string trim $statement] 0 80]"
        }
        set pins {}
        set routing {}
        set routed [string first "+ ROUTED" $body]
        if {$routed >= 0} {
            set routing [lsort [lmap segment [split [string range $body [expr {$routed + 8}] end] \n] {
                string trim [regsub {^\s*NEW\s+} [string trim $segment] ""]
            }]]
            set body [string range $body 0 [expr {$routed - 1}]]
        }
        foreach {all pin} [regexp -all -inline {\(\s*([^)]*?)\s*\)} $body] { lappend pins $pin }
        dict set nets $name [list [lsort $pins] $routing]
    }
    return $nets
}

set nets_before [def_nets $base_def]
set nets_after  [def_nets $out_def]
# A touched net counts as rerouted where its wires differ from the base; a
# tie's spare output net has none before or after.
set rerouted {}
set unrouted {}
set neighbours {}
set unlisted {}
dict for {name after} $nets_after {
    set listed [dict exists $touched $name]
    if {![dict exists $nets_before $name]} {
        if {!$listed} {
            lappend unlisted "$name (new)"
        } elseif {[llength [lindex $after 1]]} {
            lappend rerouted $name
        } else {
            lappend unrouted $name
        }
        continue
    }
    set before [dict get $nets_before $name]
    if {[lindex $before 0] ne [lindex $after 0] && !$listed} {
        lappend unlisted $name
    }
    if {[lindex $before 1] eq [lindex $after 1]} {
        if {$listed} { lappend unrouted $name }
    } elseif {$listed} {
        lappend rerouted $name
    } else {
        lappend neighbours $name
    }
}
dict for {name before} $nets_before {
    if {![dict exists $nets_after $name] && $name ni $removed} { lappend unlisted "$name (gone)" }
}
if {[llength $unlisted]} {
    stop "[llength $unlisted] nets changed their pins outside the change list, first: [join [lrange $unlisted 0 4] {, }]"
}

set report [file join $out_dir nets.rpt]
set channel [open $report w]
puts $channel "# Nets of the metal-only change against the base DEF $base_def"
puts $channel "rerouted [llength $rerouted]"
foreach name [lsort $rerouted] { puts $channel "  $name" }
puts $channel "touched_same_wires [llength $unrouted]"
foreach name [lsort $unrouted] { puts $channel "  $name" }
puts $channel "untouched_changed [llength $neighbours]"
foreach name [lsort $neighbours] { puts $channel "  $name" }
close $channel
puts "metal_change: [llength $rerouted] nets rerouted: [join [lsort $rerouted] {, }]"
if {[llength $unrouted]} {
    puts "metal_change: [llength $unrouted] touched nets with the same wires as in the base: [join [lsort $unrouted] {, }]"
}
puts "metal_change: [llength $neighbours] untouched nets of [dict size $nets_after] have other wires than in the base"

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
set lef_files [list \
    $lef_dir/asap7_tech_1x_201209.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/$queue_master.lef \
    $lef_dir/$small_master.lef]
set cell_gds [list \
    $platform/gds/asap7sc7p5t_28_R_220121a.gds \
    $platform/gds/asap7sc7p5t_28_L_220121a.gds]

exec klayout -zz \
    -rd def_file=[file normalize $out_def] \
    -rd gds_file=[file normalize [file join $out_dir $design.gds]] \
    -rd tech_file=$platform/KLayout/asap7.lyt \
    -rd lef_files=[join $lef_files " "] \
    -rd cell_gds=[join $cell_gds " "] \
    -rd pin_datatype=$gds_pin_datatype \
    -r [file join $flow_dir .. scripts def_to_gds.py] >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file join $out_dir $design.spef]
foreach corner {slow fast} {
    read_spef -corner $corner [file join $out_dir $design.spef]
}
set report [file join $out_dir timing.rpt]
report_checks -path_delay max -corner slow -group_path_count 1 -format end > $report
report_checks -path_delay min -corner fast -group_path_count 1 -format end >> $report
report_tns -max >> $report
report_tns -min >> $report

# The database is written last, so that it stands only for a change that
# passed every comparison.
write_db [file join $out_dir $design.odb]
puts "metal_change: PASS [llength $resolved] changes, [llength $rerouted] nets rerouted,\
    [llength $neighbours] untouched nets with other wires, cells and fill as in the base"
