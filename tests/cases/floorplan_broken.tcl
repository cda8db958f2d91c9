# ----------------------------------------------------------------------------
# floorplan_broken.tcl  Placed design with floorplan and scan faults
# ----------------------------------------------------------------------------
# Sourced by check_floorplan.tcl after loading, which must then fail on each.
set block [ord::get_db_block]

# Bank 0 turned with its pins to the core edge, and bank 3 with its read
# outputs to the south
foreach {bank orient} {0 R0 3 R0} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128" &&
            [regexp [format {\\?\[%d\\?\]} $bank] [$inst getName]]} {
            $inst setPlacementStatus PLACED
            $inst setOrient $orient
            $inst setPlacementStatus FIRM
        }
    }
}

# Signals allowed up to M8
$block setMaxRoutingLayer 8

# Keep-outs removed
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Chain 3 cut at its head
foreach iterm [[[$block findBTerm {scan_in[3]}] getNet] getITerms] {
    $iterm disconnect
}
