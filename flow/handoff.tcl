# ----------------------------------------------------------------------------
# handoff.tcl  Abstract, timing views and their read-back check
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]

set build_dir    $::env(BUILD_DIR)
set handoff_dir  $::env(HANDOFF_DIR)
set work_dir     [file join $handoff_dir work]
set step         $::env(HANDOFF_STEP)
set lef_dir      $platform/lef
set lib_dir      $platform/lib/NLDM
set tech_lef     $lef_dir/asap7_tech_1x_201209.lef
set final_db     [file join $build_dir final $design.odb]
set block_lef    [file join $handoff_dir $design.lef]
set port_list    [file join $work_dir ports.txt]
set corners      {SS TT FF}

file mkdir $work_dir

proc read_physical_views {} {
    read_lef $::tech_lef
    read_lef $::lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $::lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $::lef_dir/$::queue_master.lef
    read_lef $::lef_dir/$::small_master.lef
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every occupied layer is blocked over the whole die. The writer also blocks
# M8, M9 and the implant layers, and only M1 to M7 are kept, because the M8
# and M9 straps are the supply pins that the chip grid lands on.
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}

if {$step eq "abstract"} {
    read_physical_views
    read_db $final_db
    set block [ord::get_db_block]

    set raw_lef [file join $work_dir $design.raw.lef]
    write_abstract_lef -bloat_occupied_layers $raw_lef

    set source [open $raw_lef r]
    set target [open $block_lef w]
    set in_obstruction 0
    set keep 1
    while {[gets $source line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq "OBS"} {
            set in_obstruction 1
        } elseif {$in_obstruction && [lindex $words 0] eq "END"} {
            set in_obstruction 0
            set keep 1
        } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
            set keep [expr {[lindex $words 1] in $obstruction_layers}]
        }
        if {$keep} {
            puts $target $line
        }
    }
    close $source
    close $target

    set handle [open $port_list w]
    foreach bterm [$block getBTerms] {
        puts $handle [plain [$bterm getName]]
    }
    close $handle
    exit 0
}

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------
# One corner a session: with several loaded, every view would get the slow
# clock-to-output. The memories have a typical view only, read at each corner.
if {$step eq "timing"} {
    set corner $::env(CORNER)
    if {$corner ni $corners} {
        error "handoff: CORNER is '$corner', not one of $corners"
    }

    read_physical_views
    foreach vt {R L} {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/$queue_master.lib
    read_liberty $lib_dir/$small_master.lib

    read_db $final_db
    read_spef [file join $build_dir final $design.spef]

    # The port budgets refer to the mean register clock arrival, which the
    # constraints find only once the tree is marked as built.
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]

    write_timing_model -library_name ${design}_$corner -cell_name $design \
        [file join $handoff_dir ${design}_$corner.lib]
    exit 0
}

# ----------------------------------------------------------------------------
# Read-back check
# ----------------------------------------------------------------------------
if {$step ne "readback"} {
    error "handoff: HANDOFF_STEP is '$step', not abstract, timing or readback"
}

set failures {}

proc fail {text} {
    lappend ::failures $text
}

proc read_lines {path} {
    set handle [open $path r]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    return $lines
}

read_lef $tech_lef
read_lef $block_lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    puts "FAIL handoff: $block_lef holds no macro $design"
    exit 1
}
set library [$master getLib]
set dbu     [$library getDbUnitsPerMicron]
set width   [expr {double([$master getWidth]) / $dbu}]
set height  [expr {double([$master getHeight]) / $dbu}]

# Size against the floorplan's outline
set outline [dict create]
foreach line [read_lines [file join $build_dir floorplan outline.rpt]] {
    if {[llength $line] == 2} {
        dict set outline {*}$line
    }
}
foreach {name size} [list die_width_um $width die_height_um $height] {
    if {![dict exists $outline $name]} {
        fail "outline.rpt has no $name"
    } elseif {abs([dict get $outline $name] - $size) > 0.001} {
        fail "LEF size $size um differs from $name [dict get $outline $name] um"
    }
}

# Pins against the routed layout's ports
set ports [lsort [read_lines $port_list]]
set pins  [lsort [lmap term [$master getMTerms] { plain [$term getName] }]]
if {[llength $pins] != [llength $ports]} {
    fail "LEF has [llength $pins] pins, the layout [llength $ports] ports"
}
foreach port $ports {
    if {$port ni $pins} {
        fail "port $port has no LEF pin"
    }
}

# Pin layers and sides
set east_pins {}
foreach term [$master getMTerms] {
    set name   [plain [$term getName]]
    set layers {}
    foreach pin [$term getMPins] {
        foreach shape [$pin getGeometry] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $layers} {
                lappend layers $layer
            }
            if {[$shape xMax] == [$master getWidth]} {
                set middle [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
            }
        }
    }
    set layers [lsort $layers]
    if {$name in {VDD VSS}} {
        set wanted [dict get {VDD POWER VSS GROUND} $name]
        if {[$term getSigType] ne $wanted} {
            fail "$name is [$term getSigType], not $wanted"
        }
        if {$layers ne {M8 M9}} {
            fail "$name has shapes on $layers, not on M8 and M9"
        }
    } elseif {$layers ni [list $pin_layer_side $pin_layer_top]} {
        fail "$name has shapes on $layers, not on $pin_layer_side or $pin_layer_top alone"
    }
    if {[info exists middle]} {
        lappend east_pins [list $name $middle]
        unset middle
    }
}

# Obstructions
set blocked {}
foreach shape [$master getObstructions] {
    set layer [[$shape getTechLayer] getName]
    if {$layer ni $blocked} {
        lappend blocked $layer
    }
}
if {[lsort $blocked] ne [lsort $obstruction_layers]} {
    fail "obstructions on [lsort $blocked], not on $obstruction_layers"
}

# East pin order against the floorplan's list
set listed {}
foreach line [read_lines [file join $handoff_dir east_pins.txt]] {
    if {[string match #* $line]} continue
    lappend listed $line
}
set east_pins [lsort -real -decreasing -index 1 $east_pins]
if {[llength $east_pins] != [llength $listed]} {
    fail "LEF has [llength $east_pins] east pins, east_pins.txt [llength $listed]"
} else {
    foreach pin $east_pins entry $listed {
        lassign $pin name middle
        lassign $entry listed_name listed_middle
        if {$name ne $listed_name || abs($middle - $listed_middle) > 0.001} {
            fail "east pin $name at $middle um, east_pins.txt has $listed_name at $listed_middle um"
            break
        }
    }
}

# Timing views against the same ports
set signal_ports {}
foreach port $ports {
    if {$port ni {VDD VSS}} {
        lappend signal_ports $port
    }
}
foreach corner $corners {
    set view [file join $handoff_dir ${design}_$corner.lib]
    read_liberty $view
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {$cell eq ""} {
        fail "$view has no cell $design"
        continue
    }
    set view_pins [lsort [lmap pin [get_lib_pins ${design}_$corner/$design/*] { plain [get_name $pin] }]]
    if {$view_pins ne $signal_ports} {
        fail "$view has [llength $view_pins] pins, the layout [llength $signal_ports] signal ports"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts [format "abstract %.3f x %.3f um, %d pins, %d east pins, obstructions on %s" \
    $width $height [llength $pins] [llength $east_pins] [join [lsort $blocked] ,]]
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL handoff: $failure" }
    exit 1
}
puts "PASS handoff: abstract size, pins, layers and east order, and the timing views of $corners"
