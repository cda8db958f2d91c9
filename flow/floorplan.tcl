# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, macros, pins and tap cells
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] load.tcl]

read_verilog $::env(NETLIST)
link_design $design
read_sdc $sdc_file
source $platform/setRC.tcl

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set site   {}
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site_name]] ne "NULL"} { set site $found; break }
}
set site_w [expr {double([$site getWidth]) / $dbu}]
set row_h  [expr {double([$site getHeight]) / $dbu}]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ----------------------------------------------------------------------------
# Netlist area
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ----------------------------------------------------------------------------
# Macros by index
# ----------------------------------------------------------------------------
proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set index 0
        regexp {\\?\[(\d+)\\?\]} [$inst getName] -> index
        lappend found [list $index [$inst getName] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -index 1 $found]] { lindex $entry 2 }]
}

set queue_banks  [macros_of $queue_master]
set small_macros [macros_of $small_master]
set length_macro {}
set map_pages    {}
foreach inst $small_macros {
    if {[string match *length* [$inst getName]]} {
        set length_macro $inst
    } else {
        lappend map_pages $inst
    }
}
if {[llength $queue_banks] != 6 || [llength $map_pages] != 2 || $length_macro eq ""} {
    error "floorplan: expected 6 queue banks, 2 map pages and 1 length memory"
}

set queue_master_obj [[ord::get_db] findMaster $queue_master]
set small_master_obj [[ord::get_db] findMaster $small_master]
set queue_w [um [$queue_master_obj getWidth]]
set small_w [um [$small_master_obj getWidth]]
set small_h [um [$small_master_obj getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The queue band sets the least width: three facing pairs whose channels keep
# rows of at least min_row_width between the halos.
set channel_least [expr {max($queue_channel, $min_row_width + 2 * $macro_halo_x)}]
set band_width    [expr {6 * $queue_w + 3 * $channel_least}]
set used_area     [expr {$cell_area + $macro_area}]
set core_area     [expr {$used_area / $target_utilization}]
set ratio_width   [expr {sqrt($core_area / $target_aspect)}]
set derived_width  [snap_up [expr {max($band_width, $ratio_width)}] $site_w]
set derived_height [snap_up [expr {$core_area / $derived_width}] $row_h]

# ----------------------------------------------------------------------------
# Frozen outline
# ----------------------------------------------------------------------------
# Once frozen, the outline must still hold the netlist within the tolerance of
# the target utilization and keep the band's width, so a grown or shrunk
# netlist stops here rather than in a crowded or half-empty placement.
set frozen [expr {$frozen_core_width ne "" && $frozen_core_height ne ""}]
if {$frozen} {
    puts [format "floorplan: derived core %.3f x %.3f um, frozen core %.3f x %.3f um" \
        $derived_width $derived_height $frozen_core_width $frozen_core_height]
    set frozen_utilization [expr {$used_area / ($frozen_core_width * $frozen_core_height)}]
    if {$frozen_core_width < $band_width} {
        error [format "floorplan: the frozen core width %.3f um is under the band's %.3f um" \
            $frozen_core_width $band_width]
    }
    if {abs($frozen_utilization - $target_utilization) > $outline_tolerance} {
        error [format "floorplan: the netlist fills %.3f of the frozen core, outside %.2f +- %.2f; derived core %.3f x %.3f um" \
            $frozen_utilization $target_utilization $outline_tolerance $derived_width $derived_height]
    }
    set core_width  $frozen_core_width
    set core_height $frozen_core_height
} else {
    puts [format "floorplan: derived core %.3f x %.3f um, no frozen core" $derived_width $derived_height]
    set core_width  $derived_width
    set core_height $derived_height
}
set queue_channel [expr {($core_width - 6 * $queue_w) / 3.0}]

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx  [expr {$core_urx + $core_margin}]
set die_ury  [expr {$core_ury + $core_margin}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Queue band
# ----------------------------------------------------------------------------
# Pair k holds bank k (west, R180) and bank k+3 (east, MX), so both pin edges face
# the channel between them. Both turns put the read outputs at the north end of
# the pin edge, next to the logic above the band, and the address pins at the
# south end. The pairs' backs abut each other and the core edges. Turned over
# in y, a bank's pins fall between M4 tracks at the core edge, so the macro
# snaps 24 nm up from it.
set pair_pitch [expr {2 * $queue_w + $queue_channel}]
for {set k 0} {$k < 3} {incr k} {
    set west_x [expr {$core_llx + $k * $pair_pitch}]
    set east_x [expr {$west_x + $queue_w + $queue_channel}]
    place_macro -macro_name [[lindex $queue_banks $k] getName] \
        -location [list $west_x $core_lly] -orientation R180
    place_macro -macro_name [[lindex $queue_banks [expr {$k + 3}]] getName] \
        -location [list $east_x $core_lly] -orientation MX
}

# ----------------------------------------------------------------------------
# North macros
# ----------------------------------------------------------------------------
# The map pages face each other left of the centre line. The length memory sits
# in the north-west corner with its pins turned east.
# Macro origins snap to the 0.048 um track grid, so round down to stay inside
# the core rather than stand 6 nm above it.
set north_y   [expr {floor(($core_ury - $small_h) / 0.048) * 0.048}]
set centre_x  [expr {$core_llx + $core_width / 2.0}]
set page1_x   [expr {$centre_x - $small_w}]
set page0_x   [expr {$page1_x - $page_channel - $small_w}]
place_macro -macro_name [[lindex $map_pages 0] getName] -location [list $page0_x $north_y] -orientation MY
place_macro -macro_name [[lindex $map_pages 1] getName] -location [list $page1_x $north_y] -orientation R0
place_macro -macro_name [$length_macro getName] -location [list $core_llx $north_y] -orientation MY
if {$page0_x - ($core_llx + $small_w) < $length_gap} {
    error "floorplan: the length memory is closer than $length_gap um to the map pages"
}

foreach inst [concat $queue_banks $small_macros] {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# A hard placement blockage rings each macro, so no cell lands against its pin
# edge even where rows reach it.
set keepouts {}
foreach inst [concat $queue_banks $small_macros] {
    set box [$inst getBBox]
    set x1 [expr {max($core_llx, [um [$box xMin]] - $macro_halo_x)}]
    set y1 [expr {max($core_lly, [um [$box yMin]] - $macro_halo_y)}]
    set x2 [expr {min($core_urx, [um [$box xMax]] + $macro_halo_x)}]
    set y2 [expr {min($core_ury, [um [$box yMax]] + $macro_halo_y)}]
    create_blockage -region [list $x1 $y1 $x2 $y2]
    lappend keepouts [list [$inst getName] $x1 $y1 $x2 $y2]
}

# Channel mouths
# The read outputs of both banks of a pair leave at the north end of their
# channel, 256 nets into the dequeue's read muxes, and the placer packed those
# muxes into the mouth up to the gcells' routing capacity. A partial blockage
# caps the cell density there, so the muxes spread north over the band.
foreach k {0 1 2} {
    set west_box [[lindex $queue_banks $k] getBBox]
    set east_box [[lindex $queue_banks [expr {$k + 3}]] getBBox]
    set top [um [$west_box yMax]]
    create_blockage -region [list \
        [expr {[um [$west_box xMax]] + $macro_halo_x}] [expr {$top - $mouth_depth}] \
        [expr {[um [$east_box xMin]] - $macro_halo_x}] [expr {$top + $mouth_rise}]] \
        -max_density $mouth_density
}

# ----------------------------------------------------------------------------
# Tap cells
# ----------------------------------------------------------------------------
# Row pieces narrower than min_row_width would get no tap, so they are removed.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $min_row_width

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every signal pin takes its layer, shape and location from release 2.1's pin
# table, because the chip keeps release 2.1's abstract. The table's supply
# pins are made by the grid stage and are not placed here.
set table_pins [dict create]
set handle [open $pin_table]
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match #* $line] || [string match "name\t*" $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 11} { error "floorplan: unparsed line in $pin_table: $line" }
    lassign $fields name direction use edge layer x y x1 y1 x2 y2
    if {$use ne "SIGNAL"} continue
    if {[dict exists $table_pins $name]} { error "floorplan: $name has more than one row in $pin_table" }
    dict set table_pins $name [list $direction $layer $x $y $x1 $y1 $x2 $y2]
}
close $handle

# Table against netlist
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lappend ports $name
    if {![dict exists $table_pins $name]} {
        error "floorplan: port $name has no row in $pin_table"
    }
    if {[$bterm getIoType] ne [lindex [dict get $table_pins $name] 0]} {
        error "floorplan: port $name is [$bterm getIoType], $pin_table has [lindex [dict get $table_pins $name] 0]"
    }
}
foreach name [dict keys $table_pins] {
    if {$name ni $ports} { error "floorplan: $pin_table has a row for $name, which is no port of the netlist" }
}

# Placement
dict for {name row} $table_pins {
    lassign $row direction layer x y x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer \
        -location  [list [expr {$x + ($x1 + $x2) / 2.0}] [expr {$y + ($y1 + $y2) / 2.0}]] \
        -pin_size  [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

# The pin placer takes a location between tracks as it is, so every pin's
# centre must lie on a track of its layer across the layer's direction.
set tech [[ord::get_db] getTech]
set on_track [dict create]
foreach layer [lsort -unique [lmap row [dict values $table_pins] { lindex $row 1 }]] {
    set layer_obj [$tech findLayer $layer]
    set grid [$block findTrackGrid $layer_obj]
    set lines [expr {[$layer_obj getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    foreach line $lines { dict set on_track $layer $line 1 }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer_obj [$box getTechLayer]
            set centre [expr {[$layer_obj getDirection] eq "HORIZONTAL" ?
                              ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
            if {![dict exists $on_track [$layer_obj getName] $centre]} {
                error "floorplan: pin [$bterm getName] lies between the tracks of [$layer_obj getName]"
            }
        }
    }
}
puts "floorplan: [dict size $table_pins] pins placed on their tracks at release 2.1's shapes"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
file mkdir [file join $build_dir floorplan]

set handle [open [stage_file floorplan east_pins.txt] w]
puts $handle "# pin y_um (north to south)"
set placed {}
foreach bterm [$block getBTerms] {
    if {![string match fec_* [$bterm getName]]} continue
    set box [$bterm getBBox]
    lappend placed [list [$bterm getName] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]]
}
foreach entry [lsort -real -decreasing -index 1 $placed] {
    puts $handle [format "%-18s %9.3f" {*}$entry]
}
close $handle

set die_area  [expr {$die_urx * $die_ury}]
set core_real [expr {$core_width * $core_height}]
set handle [open [stage_file floorplan outline.rpt] w]
puts $handle [format "%-22s %10.3f" die_width_um      $die_urx]
puts $handle [format "%-22s %10.3f" die_height_um     $die_ury]
puts $handle [format "%-22s %10.1f" die_area_um2      $die_area]
puts $handle [format "%-22s %10.3f" core_width_um     $core_width]
puts $handle [format "%-22s %10.3f" core_height_um    $core_height]
puts $handle [format "%-22s %10.1f" core_area_um2     $core_real]
puts $handle [format "%-22s %10.3f" aspect_ratio      [expr {$core_height / $core_width}]]
puts $handle [format "%-22s %10.1f" cell_area_um2     $cell_area]
puts $handle [format "%-22s %10.1f" macro_area_um2    $macro_area]
puts $handle [format "%-22s %10.3f" utilization       [expr {$used_area / $core_real}]]
puts $handle [format "%-22s %10.3f" band_width_um     $band_width]
puts $handle [format "%-22s %10.3f" ratio_width_um    $ratio_width]
puts $handle [format "%-22s %10.3f" derived_width_um  $derived_width]
puts $handle [format "%-22s %10.3f" derived_height_um $derived_height]
puts $handle [format "%-22s %10s" frozen_width_um  [expr {$frozen ? [format %.3f $frozen_core_width] : "none"}]]
puts $handle [format "%-22s %10s" frozen_height_um [expr {$frozen ? [format %.3f $frozen_core_height] : "none"}]]
puts $handle [format "%-22s %10.3f" queue_channel_um  $queue_channel]
foreach entry $keepouts {
    puts $handle [format "keepout %-36s %8.3f %8.3f %8.3f %8.3f" {*}$entry]
}
close $handle

write_stage floorplan
write_def [stage_file floorplan $design.def]
