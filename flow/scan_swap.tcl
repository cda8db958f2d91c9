# ----------------------------------------------------------------------------
# scan_swap.tcl  Replace flops by their scan twins
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] load.tcl]

read_stage floorplan

set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_en  [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    error "scan_swap: no net scan_en"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The scan twin has extra pins, so each flop is rebuilt under its own name with
# CLK, D and QN on their nets and SE on scan_en. SI stays open until the chains
# are stitched after global placement.
set swapped  0
set kept     0
set twins    [dict create {*}$scan_flop_map]
set flops    {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $twins $master_name]} {
        lappend flops $inst
    } elseif {[[$inst getMaster] isSequential]} {
        incr kept
    }
}

foreach inst $flops {
    set name   [$inst getName]
    set twin   [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
    set nets   {}
    foreach term {CLK D QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $term] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}

global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
file mkdir [file join $build_dir scan_swap]
set handle [open [stage_file scan_swap swap.rpt] w]
puts $handle [format "%-28s %8d" swapped_flops $swapped]
puts $handle [format "%-28s %8d" other_sequential_cells $kept]
close $handle
puts "scan_swap: $swapped flops swapped, $kept other sequential cells left"

write_stage scan_swap
