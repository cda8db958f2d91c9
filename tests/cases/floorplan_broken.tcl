# ----------------------------------------------------------------------------
# floorplan_broken.tcl  Placed design with floorplan and scan faults
# ----------------------------------------------------------------------------
# Sourced by check_floorplan.tcl after loading, which must then fail on each.
set block [ord::get_db_block]

# First queue bank turned with its pins to the core edge
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {\\?\[0\\?\]} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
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
