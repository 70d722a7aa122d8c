# =============================================================================
# post_global_place.tcl
# Placement guides removed, scan chains stitched
# =============================================================================

foreach group [[ord::get_db_block] getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# The legalizer takes a partial blockage for a full one.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
