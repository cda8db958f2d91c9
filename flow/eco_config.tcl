# ----------------------------------------------------------------------------
# eco_config.tcl  Settings of the functional change stages
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Start layout
# ----------------------------------------------------------------------------
# The change starts from the routed layout of release 1.1 and from nothing
# else: its DEF must have exactly this hash.
set eco_start_db          build/final/ds_mapper.odb
set eco_start_def         build/final/ds_mapper.def
set eco_start_def_sha256  05446f81892890c697b61861907102d3374327235e851d5ef4757fce478fe767
set eco_reference_netlist build/synth/ds_mapper.v
set eco_start_chains      build/scan_stitch/chains.txt

# ----------------------------------------------------------------------------
# Netlist work
# ----------------------------------------------------------------------------
set eco_python            python3
set eco_abc               yosys-abc

# ----------------------------------------------------------------------------
# Placement of new cells
# ----------------------------------------------------------------------------
# A new cell starts at the mean of the pins it connects to, found again for
# cells that connect only to new cells. Nets with more pins than the limit
# pull by their driver alone.
set eco_place_rounds      30
set eco_place_net_pins    12

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# New registers are clustered by place under the tree's own limits, the sink
# count of a cluster and its span across both axes, and each cluster gets a
# leaf buffer of its own.
set eco_leaf_sinks        $cts_cluster_size
set eco_leaf_reach        $cts_cluster_span

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The placed change is repaired on estimated wires, so it keeps the margins of
# the placement stages. The routed change is only checked.
set eco_setup_margin      $setup_margin
set eco_placed_hold       $hold_margin
set eco_shift_sdc         constraints/ds_mapper_shift.sdc

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Rounds of the detailed router after the first, for pins without access and
# for antenna diodes.
set eco_route_rounds      3
