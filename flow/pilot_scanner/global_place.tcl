# ----------------------------------------------------------------------------
# global_place.tcl  Chip after global placement
# ----------------------------------------------------------------------------

# The root gates and the gate enables that clock_roots.tcl held are left to
# legalization from here on, and clock_prepare.tcl places the roots again.
set block [ord::get_db_block]
foreach name [dict keys $::clock_root_spots] {
    [$block findInst $name] setPlacementStatus PLACED
}

source $::env(BLOCK_DIR)/scan_chains.tcl

# The sample path fence has placed its cells in the channel. Repair and the
# tree add buffers that join no group, and some land on a memory with the
# fence on every side within reach of the legalizer, so the fence is
# released here and later steps legalize from the placed positions.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Spare groups, outside every chain
source $::env(FLOW)/lib/spares.tcl

# Revision tie pairs beside their loads
source $::env(BLOCK_DIR)/revision_place.tcl
