# ----------------------------------------------------------------------------
# handoff.tcl  Hand-off views and their read-back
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
set handoff_spef [file join $handoff_dir $design.spef]
set block_lef    [file join $handoff_dir $design.lef]
set port_list    [file join $work_dir ports.txt]
set corners      {SS TT FF}
set modes        {func shift}

file mkdir $work_dir

proc read_physical_views {} {
    read_lef $::tech_lef
    read_lef $::lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $::lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $::lef_dir/$::queue_master.lef
    read_lef $::lef_dir/$::small_master.lef
}

# The memories have a typical view only, read at every corner.
proc read_timing_views {corner {scene ""}} {
    set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
    foreach vt {R L} {
        read_liberty {*}$option $::lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
        read_liberty {*}$option $::lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
        read_liberty {*}$option $::lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty {*}$option $::lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty {*}$option $::lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    }
    read_liberty {*}$option $::lib_dir/$::queue_master.lib
    read_liberty {*}$option $::lib_dir/$::small_master.lib
}

proc check_choice {name value choices} {
    if {$value ni $choices} {
        error "handoff: $name is '$value', not one of $choices"
    }
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

proc read_lines {path} {
    set handle [open $path r]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    return $lines
}

proc write_lines {path lines} {
    set handle [open $path w]
    puts $handle [join $lines "\n"]
    close $handle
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
# Netlists
# ----------------------------------------------------------------------------
# ds_mapper.v holds the cells that have a timing view, for timing, simulation
# and equivalence. ds_mapper_pg.v adds the fill, decap and tap cells and the
# supply connections of every cell, for LVS.
if {$step eq "netlist"} {
    read_physical_views
    read_db $final_db

    write_verilog -remove_cells [concat $fill_masters $tap_master] [file join $handoff_dir $design.v]
    write_verilog -include_pwr_gnd [file join $handoff_dir ${design}_pg.v]
    exit 0
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Run in OpenROAD from the routed DEF, with the extraction that sign-off uses:
# the layout tool's own extraction read 1.3 ps more setup slack at SS. The
# kit's LEF gives the cuts no resistance, so each cut takes the platform's via
# resistance (setRC.tcl, in kohm per cut) first. The kit has one set of
# extraction rules, so one file serves SS, TT and FF.
if {$step eq "extract"} {
    read_physical_views
    read_def [file join $build_dir final $design.def]

    set tech [ord::get_db_tech]
    set cuts {}
    foreach line [read_lines $platform/setRC.tcl] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
            [$tech findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
            lappend cuts $cut
        }
    }
    if {[llength $cuts] < 7} {
        error "handoff: $platform/setRC.tcl gives via resistances for [llength $cuts] cuts ($cuts), not V1 to V7 at least"
    }
    puts "via resistance set on $cuts"

    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef [file join $handoff_dir $design.spef]
    exit 0
}

# ----------------------------------------------------------------------------
# Constraints of one mode and corner
# ----------------------------------------------------------------------------
# The project's SDC counts the port budgets from the mean register clock
# arrival, which a procedure of the sign-off installation finds once the tree
# is marked as built. Written back by the timer, each budget becomes a number
# against the clock arrival at one register (-reference_pin). Sign-off picks
# that register at each corner alone, so each corner gets a file of its own,
# written with that corner and the hand-off parasitics loaded.
set gates {core div2 div4}

proc gate_pin {gate} {
    return "u_clock_reset.u_gate_$gate.u_icg/GCLK"
}

if {$step eq "constraints"} {
    set mode   $::env(MODE)
    set corner $::env(CORNER)
    check_choice MODE $mode $modes
    check_choice CORNER $corner $corners

    # The functional files are written in OpenROAD from the routed DEF, as
    # sign-off reads the layout: in the layout tool's timer the mean arrival
    # fell on another register, and the read-back of release 2.0's layout then
    # came out 2.1 ps more optimistic than sign-off at func SS. The shift files
    # need the layout tool, whose timer passes scan_clk through the gates.
    read_physical_views
    read_timing_views $corner
    if {$mode eq "func"} {
        read_def [file join $build_dir final $design.def]
    } else {
        read_db $final_db
    }
    read_spef $handoff_spef

    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]

    # Test enables of the inferred gates
    # scan_en is held at 1 at the test enable of each scan flop, not at its
    # port, so that the gates that synthesis inferred keep a free test enable
    # and OpenSTA passes scan_clk through them.
    if {$mode eq "shift"} {
        set flop_enables {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match $scan_cell_pattern [[$inst getMaster] getName]]} {
                lappend flop_enables "[$inst getName]/SE"
            }
        }
        if {![llength $flop_enables]} {
            error "handoff: no scan flop matches $scan_cell_pattern"
        }
        unset_case_analysis [get_ports scan_en]
        set_case_analysis 1 [get_pins $flop_enables]
        puts "scan_en held at [llength $flop_enables] scan flops"
    }

    set raw_sdc [file join $work_dir ${design}_${mode}_$corner.raw.sdc]
    write_sdc -digits 4 $raw_sdc
    set raw_lines [read_lines $raw_sdc]

    # Gate clocks of shift mode
    # scan_mode holds each divider gate's test enable at 1. OpenSTA 3.1 then
    # passes no rising edge through the gate and leaves every register behind
    # it unclocked, and it finds no path through the gate for a generated
    # clock's source latency either. This timer passes the edge, so each
    # gate's early and late scan_clk arrival is read here.
    set gate_clocks {}
    if {$mode eq "shift"} {
        foreach gate $gates {
            with_output_to_variable text {report_arrival [gate_pin $gate]}
            if {![regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                error "handoff: no rising scan_clk arrival at [gate_pin $gate]: $text"
            }
            dict set gate_clocks $gate [list early $early late $late]
        }

        set reference ""
        foreach line $raw_lines {
            if {[regexp {^set_input_delay .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference]} break
        }
        if {$reference eq ""} {
            error "handoff: no -reference_pin in the shift constraints"
        }
        set reference_gate ""
        foreach cell [get_fanin -to [get_nets -of_objects [get_pins $reference]] -flat -only_cells] {
            if {[regexp {^u_clock_reset\.u_gate_(\w+)\.u_icg$} [plain [get_full_name $cell]] -> gate]} {
                set reference_gate $gate
            }
        }
        if {$reference_gate ni $gates} {
            error "handoff: the reference register $reference is behind none of the clock gates"
        }
        puts "reference register $reference behind gate $reference_gate"
    }

    # The driving cell's library would tie the file to one set of views, so
    # only the cell is kept.
    set title [dict get {func "Functional mode" shift "Scan shift mode"} $mode]
    set kept [list \
        "# [string repeat - 76]" \
        "# ${design}_${mode}_$corner.sdc  $title constraints of the routed block at $corner" \
        "# [string repeat - 76]" \
        "# Written by the timer from the routed layout with the clock trees built." \
        "# Port delays count from the clock arrival at each -reference_pin."]
    set in_header 1
    set scan_enable_delays 0
    set flop_cases 0
    foreach line $raw_lines {
        if {$in_header && [string match "#*" $line] && ![string match "####*" $line]} continue
        set in_header 0
        set line [regsub {^(set_driving_cell .*)-library \S+ } $line {\1}]

        if {[dict size $gate_clocks] && [regexp {^set_(input|output)_delay .*-reference_pin} $line]} {
            set line [string map [list {[get_clocks {scan_clk}]} "\[get_clocks {scan_clk_gate_$reference_gate}\]"] $line]
        }
        if {$mode eq "shift" && !$flop_cases && [string match {set_case_analysis 1 \[get_pins *} $line]} {
            lappend kept \
                "# scan_en is held at the test enable of each scan flop, not at its port." \
                "# The clock gates that synthesis inferred keep a free test enable, so that" \
                "# scan_clk passes them and the registers behind them are timed."
            set flop_cases 1
        }
        lappend kept $line

        # scan_en is timed at the inferred gates' test enables with the
        # budget of the scan inputs.
        if {$mode eq "shift" && [regexp {^set_input_delay .* \[get_ports \{scan_in\[0\]\}\]$} $line]} {
            if {!$scan_enable_delays} {
                lappend kept "# scan_en takes the delays of scan_in\[0\] and is timed at the test enable" \
                    "# of each inferred clock gate."
            }
            lappend kept [string map [list {[get_ports {scan_in[0]}]} {[get_ports {scan_en}]}] $line]
            incr scan_enable_delays
        }

        if {[dict size $gate_clocks] && $line eq {set_propagated_clock [get_clocks {scan_clk}]}} {
            lappend kept \
                "# [string repeat - 76]" \
                "# Clock gates" \
                "# [string repeat - 76]" \
                "# scan_mode holds the test enable of each of the three divider gates at 1," \
                "# and a timer that passes no rising edge through a gate held open that way" \
                "# leaves every register behind it unclocked (OpenSTA 3.1 does). Each divider" \
                "# gate's output is therefore a clock of its own, scan_clk divided by 1. Such" \
                "# a timer finds no path through the gate for the source latency either, so" \
                "# each clock takes the early and late arrival of scan_clk at its gate at" \
                "# $corner, as timed on the routed layout. The port delays count from the" \
                "# reference register's own divider gate clock. The gates that synthesis" \
                "# inferred pass these clocks, because scan_en is held at 1 at the scan" \
                "# flops and not at those gates."
            dict for {gate values} $gate_clocks {
                set clock scan_clk_gate_$gate
                lappend kept \
                    "create_generated_clock -name $clock -source \[get_ports {scan_clk}\] -master_clock \[get_clocks {scan_clk}\] -divide_by 1 \[get_pins {[gate_pin $gate]}\]" \
                    "set_clock_latency -source -early [dict get $values early] \[get_clocks {$clock}\]" \
                    "set_clock_latency -source -late [dict get $values late] \[get_clocks {$clock}\]"
                foreach uncertainty $raw_lines {
                    if {[regexp {^set_clock_uncertainty (.*) scan_clk$} $uncertainty -> value]} {
                        lappend kept "set_clock_uncertainty $value $clock"
                    }
                }
                lappend kept "set_propagated_clock \[get_clocks {$clock}\]"
            }
        }
    }
    if {[dict size $gate_clocks] && [lsearch -glob $kept {create_generated_clock -name scan_clk_gate_*}] < 0} {
        error "handoff: the gate clocks found no place after scan_clk's set_propagated_clock"
    }
    if {$mode eq "shift" && !$flop_cases} {
        error "handoff: the written shift constraints hold no scan flop's test enable"
    }
    if {$mode eq "shift" && $scan_enable_delays != 2} {
        error "handoff: scan_en took $scan_enable_delays input delays from scan_in\[0\], not a -min and a -max"
    }
    write_lines [file join $handoff_dir ${design}_${mode}_$corner.sdc] $kept
    exit 0
}

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------
# One corner a session: with several loaded, the fast view got the slow
# clock-to-output, which hides hold misses at the chip. The session stops if
# a cell library of another corner is loaded.
if {$step eq "timing"} {
    set corner $::env(CORNER)
    check_choice CORNER $corner $corners

    read_physical_views
    read_timing_views $corner
    read_db $final_db
    read_sdc $::env(SDC_FILE)
    read_spef $handoff_spef

    set libraries [lmap library [get_libs *] { get_name $library }]
    set others [lsearch -all -inline -regexp $libraries "_(?!${corner}_)(SS|TT|FF)_"]
    if {[llength $others]} {
        error "handoff: the $corner view session holds libraries of other corners: $others"
    }
    puts "libraries of the $corner view: [join [lsort $libraries] {, }]"

    set view [file join $handoff_dir ${design}_$corner.lib]
    write_timing_model -library_name ${design}_$corner -cell_name $design $view

    # The memories' typical view is right at TT alone, so the other corners'
    # views are marked as estimates in the library's comment.
    if {$corner ne "TT"} {
        set note "Estimate at $corner: the memories have a typical (TT) timing view only, which this view uses."
        set lines [read_lines $view]
        set at [lsearch -glob $lines {*comment : "";}]
        if {$at < 0} {
            error "handoff: $view has no empty comment to mark"
        }
        lset lines $at [string map [list {""} "\"$note\""] [lindex $lines $at]]
        write_lines $view $lines
    }
    exit 0
}

# ----------------------------------------------------------------------------
# Timing read-back of one mode and corner
# ----------------------------------------------------------------------------
# Where an unconstrained endpoint lies: behind the inferred clock gate ahead
# of its register when that register sees no rising clock edge, else at a
# clocked register, which a register without a clock launches into, or at a
# port.
proc endpoint_place {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return "at ports"
    }
    set clock_pin ""
    foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $candidate is_register_clock]} {
            set clock_pin $candidate
        }
    }
    if {$clock_pin eq ""} {
        return "at other cells"
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e30} {
        return "at clocked registers"
    }
    set net [get_nets -quiet -of_objects $clock_pin]
    if {$net in {"" NULL}} {
        return "at registers without a clock net"
    }
    set key [get_full_name $net]
    if {![info exists ::gates_ahead($key)]} {
        set found {}
        foreach cell [get_fanin -to $net -flat -only_cells] {
            set cell_name [plain [get_full_name $cell]]
            if {$cell_name eq "" || $cell_name in $::divider_gates} continue
            if {[string match $::clock_gate_pattern [get_property $cell ref_name]]} {
                lappend found $cell_name
            }
        }
        set ::gates_ahead($key) [expr {[llength $found] ? "behind [join [lsort $found] ,]" : "behind no inferred gate"}]
    }
    return $::gates_ahead($key)
}

# A fresh OpenSTA session reads only the hand-off netlist, parasitics and
# constraints, as the chip will, with the kit's own views. Loads are set
# before the parasitics are read.
if {$step eq "slack"} {
    set mode   $::env(MODE)
    set corner $::env(CORNER)
    check_choice MODE $mode $modes
    check_choice CORNER $corner $corners

    read_timing_views $corner
    read_verilog [file join $handoff_dir $design.v]
    link_design $design
    read_sdc $::env(READBACK_SDC)
    read_spef $::env(READBACK_SPEF)

    # Every driver with a load must have parasitics. Memory outputs and adder
    # carries that drive nothing are passed. The timer names a pin without a
    # net NULL.
    with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    set missing {}
    foreach line [split $report "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq "" && [get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } elseif {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } else {
            lappend missing $name
            continue
        }
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend missing $name
        }
    }

    # Every endpoint must be constrained and every register clocked.
    with_output_to_variable report {check_setup -unconstrained_endpoints -no_clock -verbose}
    set unchecked 0
    set first ""
    set kind ""
    set unconstrained {}
    foreach line [split $report "\n"] {
        if {[regexp {There (?:are|is) (\d+) (.*)\.$} $line -> count kind]} {
            incr unchecked $count
            lappend kinds "$count $kind"
        } elseif {[regexp {^\s+(\S+)} $line -> name]} {
            if {$first eq ""} {
                set first $name
            }
            if {[string match "unconstrained endpoint*" $kind]} {
                lappend unconstrained $name
            }
        }
    }

    set setup [expr {[worst_slack -max]}]
    set hold  [expr {[worst_slack -min]}]
    set handle [open $::env(READBACK_OUT) w]
    puts $handle [format "%-6s %-6s %9.1f %9.1f" $mode $corner $setup $hold]
    close $handle
    puts [format "slack %s %s setup %.1f ps hold %.1f ps" $mode $corner $setup $hold]

    set status 0
    if {[llength $missing]} {
        puts "FAIL handoff: [llength $missing] loaded drivers without parasitics, first [lindex $missing 0]"
        set status 1
    }
    if {$unchecked} {
        puts "FAIL handoff: [join $kinds {, }] in $mode at $corner, first $first"
        set status 1
    }
    # A gate that passes no clock is named by the endpoints behind it.
    set places [dict create]
    foreach name $unconstrained {
        dict incr places [endpoint_place $name]
    }
    foreach {place count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $places] 0 19] {
        puts "unconstrained endpoints $place: $count"
    }
    exit $status
}

# ----------------------------------------------------------------------------
# Read-back check
# ----------------------------------------------------------------------------
if {$step ne "readback"} {
    error "handoff: HANDOFF_STEP is '$step', not abstract, netlist, constraints, timing, slack or readback"
}

set failures {}

proc fail {text} {
    lappend ::failures $text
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

# Estimate notes, at SS and FF alone
foreach corner $corners {
    set view [file join $handoff_dir ${design}_$corner.lib]
    set marked [expr {[lsearch -glob [read_lines $view] {*comment : "Estimate at*}] >= 0}]
    if {$marked != ($corner ne "TT")} {
        fail "$view is [expr {$marked ? {} : {not }}]marked as an estimate"
    }
}

# Netlists: physical cells in the LVS netlist alone
set physical_masters [concat $fill_masters $tap_master]
foreach name [list $design.v ${design}_pg.v] {
    set counts($name) {0 0}
    set handle [open [file join $handoff_dir $name] r]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s+(\S+)\s+\S+\s+\(} $line -> cell_master]} {
            lassign $counts($name) cells physical
            set counts($name) [list [incr cells] [expr {$physical + ($cell_master in $physical_masters)}]]
        }
    }
    close $handle
}
lassign $counts($design.v) logical_cells logical_physical
lassign $counts(${design}_pg.v) pg_cells pg_physical
if {$logical_physical > 0} {
    fail "$design.v holds $logical_physical fill, decap or tap cells"
}
if {$pg_cells - $pg_physical != $logical_cells} {
    fail "${design}_pg.v has [expr {$pg_cells - $pg_physical}] cells besides fill and taps, $design.v $logical_cells"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts [format "abstract %.3f x %.3f um, %d pins, %d east pins, obstructions on %s" \
    $width $height [llength $pins] [llength $east_pins] [join [lsort $blocked] ,]]
puts [format "netlists %d cells, %d more fill, decap and tap cells in the LVS netlist" \
    $logical_cells $pg_physical]
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL handoff: $failure" }
    exit 1
}
puts "PASS handoff: abstract size, pins, layers and east order, the netlists, and the timing views of $corners"
